// Testbench for the management command engine, the management registers and the MDIO master.
`timescale 1ns/1ps
`default_nettype none

module tb_mgmt_command;

    `include "checks.svh"

    localparam integer POLL_LIMIT_LOG2 = 12;

    reg clk = 1'b0;
    always #4 clk = ~clk;
    reg rst = 1'b1;

    // STUB NET SIGNALS
    reg         cmd_valid = 1'b0;
    reg  [10:0] cmd_length = 11'd0;
    reg  [31:0] cmd_source_ip = 32'd0;
    reg  [15:0] cmd_source_port = 16'd0;
    wire        cmd_take;
    wire [10:0] cmd_rd_addr;
    reg  [7:0]  cmd_rd_data = 8'd0;
    wire        reply_wr;
    wire [8:0]  reply_wr_addr;
    wire [7:0]  reply_wr_data;
    wire        cmd_done;
    wire        reply_send;
    wire [8:0]  reply_length;

    // REGISTER BUS SIGNALS
    wire        rb_req;
    wire        rb_we;
    wire [15:0] rb_addr;
    wire [31:0] rb_wdata;
    reg         rb_ack = 1'b0;
    reg  [31:0] rb_rdata = 32'd0;
    reg         rb_err = 1'b0;

    // MANAGEMENT REGISTER SIGNALS
    reg         lb_req = 1'b0;
    reg         lb_we = 1'b0;
    reg  [11:0] lb_addr = 12'd0;
    reg  [31:0] lb_wdata = 32'd0;
    wire [31:0] lb_rdata;
    reg  [10:0] net_event = 11'd0;
    wire        count_executed, count_replayed, count_rejected, count_dropped;
    wire [47:0] mac_address;
    wire [31:0] ip_address;
    wire [15:0] udp_port;
    wire        phy_reset;
    wire        mdio_start, mdio_write, mdio_busy;
    wire [4:0]  mdio_phy, mdio_register;
    wire [15:0] mdio_wdata, mdio_rdata;
    wire        mdc, mdio_out, mdio_drive;
    reg         phy_drive = 1'b0;
    reg         phy_out = 1'b1;
    wire        mdio_line = mdio_drive ? mdio_out : phy_drive ? phy_out : 1'b1;

    // DUT
    mgmt_command #(.POLL_LIMIT_LOG2(POLL_LIMIT_LOG2)) engine (
        .ref_clk(clk), .ref_rst(rst),
        .cmd_valid(cmd_valid), .cmd_length(cmd_length), .cmd_source_ip(cmd_source_ip),
        .cmd_source_port(cmd_source_port), .cmd_take(cmd_take), .cmd_rd_addr(cmd_rd_addr),
        .cmd_rd_data(cmd_rd_data),
        .reply_wr(reply_wr), .reply_wr_addr(reply_wr_addr), .reply_wr_data(reply_wr_data),
        .cmd_done(cmd_done), .reply_send(reply_send), .reply_length(reply_length),
        .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .count_executed(count_executed), .count_replayed(count_replayed),
        .count_rejected(count_rejected), .count_dropped(count_dropped));

    mgmt_regs registers (
        .ref_clk(clk), .ref_rst(rst),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata), .lb_rdata(lb_rdata),
        .net_event(net_event), .count_executed(count_executed), .count_replayed(count_replayed),
        .count_rejected(count_rejected), .count_dropped(count_dropped),
        .mac_address(mac_address), .ip_address(ip_address), .udp_port(udp_port),
        .phy_reset(phy_reset),
        .mdio_start(mdio_start), .mdio_write(mdio_write), .mdio_phy(mdio_phy),
        .mdio_register(mdio_register), .mdio_wdata(mdio_wdata), .mdio_busy(mdio_busy),
        .mdio_rdata(mdio_rdata));

    mdio_master mdio (
        .ref_clk(clk), .ref_rst(rst),
        .start(mdio_start), .write(mdio_write), .phy(mdio_phy), .register_address(mdio_register),
        .wdata(mdio_wdata), .busy(mdio_busy), .rdata(mdio_rdata),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_drive(mdio_drive), .mdio_in(mdio_line));

    // CHECKS
    int c_read, c_write, c_burst_read, c_burst_write, c_retry_reply, c_retry_once, c_retry_quiet,
        c_retry_other, c_retry_last, c_malformed, c_unknown, c_short, c_magic, c_outcome,
        c_read_error, c_write_error, c_target_error, c_flash_id, c_flash_read, c_flash_erase,
        c_flash_program, c_flash_check, c_flash_check_failed, c_flash_refused, c_flash_timeout,
        c_flash_guard, c_flash_wait, c_flash_register_error, c_reboot_refused, c_reboot,
        c_flash_order, c_protocol, c_settings, c_phy_reset, c_counters, c_command_counters,
        c_mdio_write, c_mdio_read, c_mdio_drive, c_mdio_clock, c_mdio_busy, c_reply_idle, c_timing,
        c_hist_read, c_hist_order, c_hist_whole, c_hist_malformed, c_hist_error, c_hist_retry,
        c_hist_absent, c_hist_timing;
    initial begin
        c_read = check_add("READ returns the register words");
        c_write = check_add("WRITE writes the words in order");
        c_burst_read = check_add("READ of 64 words");
        c_burst_write = check_add("WRITE of 64 words");
        c_retry_reply = check_add("retry gets the stored reply byte for byte");
        c_retry_once = check_add("retry is not performed again");
        c_retry_quiet = check_add("retry does not rewrite the reply area");
        c_retry_other = check_add("same sequence from another requester is performed");
        c_retry_last = check_add("only the last reply is kept");
        c_malformed = check_add("malformed commands get status 2 and no access");
        c_unknown = check_add("unknown opcodes get status 1 and no access");
        c_short = check_add("short payload dropped without a reply");
        c_magic = check_add("payload without the magic dropped");
        c_outcome = check_add("one counter event per command, the expected one");
        c_read_error = check_add("register error stops a READ with the words before it");
        c_write_error = check_add("register error stops a WRITE");
        c_target_error = check_add("unmapped target answers status 3");
        c_flash_id = check_add("FLASH_ID");
        c_flash_read = check_add("FLASH_READ bytes in flash order");
        c_flash_erase = check_add("FLASH_ERASE");
        c_flash_program = check_add("FLASH_PROGRAM");
        c_flash_check = check_add("FLASH_CHECK good");
        c_flash_check_failed = check_add("FLASH_CHECK failed gives status 6 and the CRC");
        c_flash_refused = check_add("refused flash command gives status 4");
        c_flash_timeout = check_add("flash time-out gives status 5");
        c_flash_guard = check_add("flash busy beyond the guard gives status 5");
        c_flash_wait = check_add("flash command waits for a busy flash");
        c_flash_register_error = check_add("register error in a flash command");
        c_reboot_refused = check_add("REBOOT without a good check refused");
        c_reboot = check_add("REBOOT after a good check");
        c_flash_order = check_add("flash register writes in order, none while busy");
        c_protocol = check_add("register bus request held until its acknowledge");
        c_settings = check_add("settings reset values and writes");
        c_phy_reset = check_add("PHY_CONTROL drives the PHY reset");
        c_counters = check_add("management counters follow the events");
        c_command_counters = check_add("command counters");
        c_mdio_write = check_add("MDIO write frame bit for bit");
        c_mdio_read = check_add("MDIO read frame and data");
        c_mdio_drive = check_add("MDIO released in turnaround and read data");
        c_mdio_clock = check_add("MDC is ref_clk/64 and MDIO changes only while MDC is low");
        c_mdio_busy = check_add("MDIO_COMMAND while busy ignored");
        c_reply_idle = check_add("reply area written only inside a command");
        c_timing = check_add("command cycles at the fastest register answer");
        c_hist_read = check_add("HIST_READ returns the bins, 5 bytes each");
        c_hist_order = check_add("HIST_READ writes HIST_SELECT, then low and high word a bin");
        c_hist_whole = check_add("whole histogram in four HIST_READs");
        c_hist_malformed = check_add("malformed HIST_READ gets status 2 and no access");
        c_hist_error = check_add("register error stops a HIST_READ with the bins before it");
        c_hist_retry = check_add("retried HIST_READ gets the stored reply");
        c_hist_absent = check_add("HIST_READ without histograms gives status 3");
        c_hist_timing = check_add("HIST_READ cycles at the fastest register answer");
    end

    // STUB NET
    typedef byte unsigned bytes_t[$];
    typedef bit [31:0] words_t[$];

    byte unsigned payload [0:2047];
    byte unsigned payload_read = 8'd0;
    byte unsigned reply_area [0:511];
    int  reply_writes = 0;
    bit  in_command = 1'b0;

    always @(posedge clk) begin
        // two cycles, as the slot RAM's output register
        payload_read <= payload[cmd_rd_addr];
        cmd_rd_data <= payload_read;
        if (reply_wr) begin
            reply_area[reply_wr_addr] = reply_wr_data;
            reply_writes++;
            check(c_reply_idle, in_command, "reply byte written outside a command");
        end
    end

    // Counter events from the engine
    int tally [4];
    int events_seen [4];

    always @(posedge clk) begin
        if (count_executed) begin tally[0]++; events_seen[0]++; end
        if (count_replayed) begin tally[1]++; events_seen[1]++; end
        if (count_rejected) begin tally[2]++; events_seen[2]++; end
        if (count_dropped) begin tally[3]++; events_seen[3]++; end
    end

    localparam int EXECUTED = 0, REPLAYED = 1, REJECTED = 2, DROPPED = 3;

    function automatic void push32(ref bytes_t b, input bit [31:0] v);
        b.push_back(v[31:24]);
        b.push_back(v[23:16]);
        b.push_back(v[15:8]);
        b.push_back(v[7:0]);
    endfunction

    function automatic bytes_t make_message(input bit [7:0] opcode, input bit [7:0] count,
                                            input bit [31:0] sequence_number,
                                            input bit [31:0] address, input bit [31:0] argument,
                                            input words_t words);
        bytes_t b;
        b.push_back(8'h4D);
        b.push_back(8'h43);
        b.push_back(opcode);
        b.push_back(count);
        push32(b, sequence_number);
        push32(b, address);
        push32(b, argument);
        foreach (words[k])
            push32(b, words[k]);
        return b;
    endfunction

    function automatic bit same_words(input words_t a, input words_t b);
        if (a.size() != b.size())
            return 1'b0;
        foreach (a[k])
            if (a[k] != b[k])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic string hex(input bytes_t b);
        string s = "";
        foreach (b[k])
            s = {s, $sformatf("%02x", b[k]), (k % 4 == 3) ? " " : ""};
        return s;
    endfunction

    function automatic bit same(input bytes_t a, input bytes_t b);
        if (a.size() != b.size())
            return 1'b0;
        foreach (a[k])
            if (a[k] != b[k])
                return 1'b0;
        return 1'b1;
    endfunction

    bit [31:0] host_ip = 32'hC0A8_0105;
    bit [15:0] host_port = 16'd5000;
    bit [31:0] next_sequence = 32'h0000_1000;
    int        last_cycles;

    // Hands one payload to the engine and returns what it sent back.
    task automatic exchange(input bytes_t message, input bit [31:0] ip, input bit [15:0] port,
                            input int expect_outcome, output bit sent, output bytes_t reply);
        int cycles = 0;
        int takes = 0;
        reply.delete();
        sent = 1'b0;
        for (int k = 0; k < 2048; k++)
            payload[k] = k < message.size() ? message[k] : 8'hEE;
        for (int k = 0; k < 4; k++)
            events_seen[k] = 0;
        reply_writes = 0;
        @(negedge clk);
        cmd_length = 11'(message.size());
        cmd_source_ip = ip;
        cmd_source_port = port;
        cmd_valid = 1'b1;
        in_command = 1'b1;
        while (!cmd_done && cycles < 200000) begin
            @(negedge clk);
            cycles++;
            if (cmd_take) begin
                takes++;
                @(negedge clk);
                cycles++;
                cmd_valid = 1'b0;
            end
        end
        last_cycles = cycles;
        if (!cmd_done)
            $display("[%0t] no cmd_done after %0d cycles", $time, cycles);
        sent = cmd_done && reply_send;
        if (sent)
            for (int k = 0; k < reply_length; k++)
                reply.push_back(reply_area[k]);
        @(negedge clk);
        in_command = 1'b0;
        cmd_valid = 1'b0;
        check(c_outcome, takes == 1 && events_seen[expect_outcome] == 1
                         && events_seen[0] + events_seen[1] + events_seen[2] + events_seen[3] == 1,
              $sformatf("takes %0d, events %0d %0d %0d %0d, expected event %0d", takes,
                        events_seen[0], events_seen[1], events_seen[2], events_seen[3],
                        expect_outcome));
    endtask

    // A command from the default host with a fresh sequence number
    task automatic run(input bit [7:0] opcode, input bit [7:0] count, input bit [31:0] address,
                       input bit [31:0] argument, input words_t words, input int expect_outcome,
                       output bytes_t reply, output bit [31:0] sequence_number);
        bit sent;
        sequence_number = next_sequence;
        next_sequence++;
        exchange(make_message(opcode, count, sequence_number, address, argument, words), host_ip,
                 host_port, expect_outcome, sent, reply);
    endtask

    function automatic bytes_t expected_reply(input bit [7:0] opcode, input bit [7:0] status,
                                              input bit [31:0] sequence_number,
                                              input bit [31:0] address, input bit [31:0] result,
                                              input words_t words);
        return make_message(opcode | 8'h80, status, sequence_number, address, result, words);
    endfunction

    // MODEL REGISTER BUS
    // Targets 0 to 2 are a memory with a random answer time, target 3 is mgmt_regs through its
    // local bus, target 4 is a model of the flash registers, target 5 a model of the histogram
    // window, and targets 6 on answer rb_err.
    bit [31:0] memory [int];
    bit        error_address [int];
    int        register_writes = 0;     // writes done on targets 0 to 2
    int        write_attempts = 0;      // write requests on targets 0 to 2, errors included
    int        accesses = 0;            // every request
    int        latency_max = 6;
    int        latency_min = 0;

    function automatic bit [31:0] memory_value(input int address);
        return memory.exists(address) ? memory[address] : 32'h5A00_0000 | address;
    endfunction

    // HISTOGRAM WINDOW MODEL
    // Counts use all 35 bits so that a byte out of place or a lost top bit shows.
    bit [3:0]  hist_select = 0;
    bit [34:0] hist_offset = 0;
    bit        hist_absent = 0;         // release 1.0: target 5 answers rb_err
    bit [31:0] hist_log[$];             // target 5 accesses, {we, 15'd0, address}

    function automatic bit [34:0] bin_value(input int histogram, input int bin);
        bit [34:0] v;
        v = 35'(histogram) * 35'h5_2345_6789 + 35'(bin) * 35'h0_9E37_79B9 + 35'h4_0301_0080
            + hist_offset;
        if (bin == 255)
            v = 35'h7_FFFF_FFFF;
        return v;
    endfunction

    function automatic bit [31:0] hist_read(input bit [11:0] offset, output bit error);
        error = 0;
        if (offset == 12'h000)
            return {28'd0, hist_select};
        if (offset >= 12'h800)
            return offset[2] ? {29'd0, bin_value(hist_select, offset[10:3])[34:32]}
                             : bin_value(hist_select, offset[10:3])[31:0];
        error = 1;
        return 0;
    endfunction

    // FLASH REGISTER MODEL
    // The primary image starts at 0 and the shipping image fills the upper half.
    localparam bit [23:0] FLASH_PRIMARY = 24'h00_0000;
    localparam bit [23:0] FLASH_SHIPPING = 24'h80_0000;
    localparam bit [23:0] FLASH_JEDEC = 24'hEF_4018;

    bit [7:0]  flash_memory [int];
    bit [31:0] flash_address = 0, flash_length = 0, flash_expected = 0, flash_crc = 0;
    bit [23:0] flash_id = 0;
    bit [31:0] flash_page [64];
    bit        flash_busy = 0, flash_good = 0, flash_refused = 0, flash_timed_out = 0;
    bit        flash_pending = 0, flash_stuck = 0, flash_inject_timeout = 0;
    int        flash_busy_left = 0, flash_busy_time = 40, flash_refused_count = 0;
    int        flash_operation = 0, flash_violations = 0;
    int        flash_commands [$];
    bit [31:0] flash_writes [$];        // {offset, data low half} of every write, in order

    function automatic bit [7:0] flash_byte(input int address);
        return flash_memory.exists(address) ? flash_memory[address] : 8'hFF;
    endfunction

    function automatic bit [31:0] flash_crc32(input int start, input int length);
        bit [31:0] crc = 32'hFFFF_FFFF;
        for (int k = 0; k < length; k++) begin
            crc ^= {24'd0, flash_byte(start + k)};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic bit [7:0] page_byte(input int k);
        bit [31:0] w = flash_page[k / 4];
        return w[31 - 8 * (k % 4) -: 8];
    endfunction

    function automatic void flash_finish();
        case (flash_operation)
            1: flash_id = FLASH_JEDEC;
            2: for (int k = 0; k < flash_length; k++) begin
                   bit [31:0] w = flash_page[k / 4];
                   w[31 - 8 * (k % 4) -: 8] = flash_byte(flash_address + k);
                   flash_page[k / 4] = w;
               end
            3: for (int k = 0; k < flash_length; k++)
                   flash_memory[flash_address + k] = flash_byte(flash_address + k) & page_byte(k);
            4: for (int k = 0; k < 65536; k++)
                   if (flash_memory.exists(flash_address + k))
                       flash_memory.delete(flash_address + k);
            5: begin
                   flash_crc = flash_crc32(flash_address, flash_length);
                   flash_good = flash_address[23:0] == FLASH_PRIMARY && flash_crc == flash_expected;
               end
            default: ;
        endcase
    endfunction

    function automatic void flash_command(input bit [31:0] value);
        flash_commands.push_back(value[3:0]);
        if (flash_pending)
            return;
        if (flash_busy) begin
            flash_violations++;
            return;
        end
        flash_refused = 0;
        flash_timed_out = 0;
        if (value[3:0] == 4'd6) begin
            if (value[31:16] != 16'hB007)
                return;
            if (flash_good)
                flash_pending = 1;
            else
                flash_refused = 1;
            return;
        end
        if ((value[3:0] == 4'd3 && flash_address[23:0] + flash_length[23:0] > FLASH_SHIPPING)
            || (value[3:0] == 4'd4 && flash_address[23:0] + 24'hFFFF >= FLASH_SHIPPING)) begin
            flash_refused = 1;
            flash_refused_count++;
            return;
        end
        if (value[3:0] == 4'd3 || value[3:0] == 4'd4)
            flash_good = 0;
        flash_operation = value[3:0];
        flash_busy = 1;
        flash_busy_left = flash_busy_time;
    endfunction

    always @(posedge clk)
        if (flash_busy && !flash_stuck) begin
            if (flash_busy_left > 0)
                flash_busy_left--;
            else begin
                flash_busy = 0;
                if (flash_inject_timeout) begin
                    flash_timed_out = 1;
                    flash_inject_timeout = 0;
                end else
                    flash_finish();
            end
        end

    function automatic bit [31:0] flash_read(input bit [11:0] offset);
        case (offset)
            12'h000: return {27'd0, flash_pending, flash_timed_out, flash_refused, flash_good,
                             flash_busy};
            12'h004: return flash_address;
            12'h008: return flash_length;
            12'h010: return {8'd0, flash_id};
            12'h014: return flash_crc;
            12'h018: return flash_expected;
            12'h01C: return flash_refused_count;
            default: return offset[11:8] == 4'h1 ? flash_page[offset[7:2]] : 32'd0;
        endcase
    endfunction

    function automatic void flash_write(input bit [11:0] offset, input bit [31:0] value);
        flash_writes.push_back({offset, 4'd0, value[15:0]});
        case (offset)
            12'h004: flash_address = {8'd0, value[23:0]};
            12'h008: flash_length = {8'd0, value[23:0]};
            12'h00C: flash_command(value);
            12'h018: flash_expected = value;
            default:
                if (offset[11:8] == 4'h1) begin
                    if (flash_busy)
                        flash_violations++;
                    flash_page[offset[7:2]] = value;
                end
        endcase
    endfunction

    // BUS ANSWER
    bit        bus_busy = 0;
    int        bus_wait = 0;
    bit        bus_local = 0;
    bit [31:0] bus_value = 0;
    bit        bus_error = 0;

    always @(posedge clk) begin
        rb_ack <= 1'b0;
        rb_err <= 1'b0;
        rb_rdata <= 32'd0;
        lb_req <= 1'b0;
        if (bus_busy) begin
            if (bus_wait > 0)
                bus_wait--;
            else begin
                bus_busy = 0;
                rb_ack <= 1'b1;
                rb_err <= bus_error;
                rb_rdata <= bus_error || rb_we ? 32'd0 : bus_local ? lb_rdata : bus_value;
            end
        end else if (rb_req && !rb_ack && !rst) begin
            bit [11:0] offset;
            offset = rb_addr[11:0];
            accesses++;
            bus_busy = 1;
            bus_local = 0;
            bus_value = 0;
            bus_error = error_address.exists(rb_addr) || rb_addr[1:0] != 2'd0;
            bus_wait = 1;
            case (rb_addr[15:12])
                4'd0, 4'd1, 4'd2: begin
                    bus_wait = $urandom_range(latency_max, latency_min);
                    if (rb_we) begin
                        write_attempts++;
                        if (!bus_error) begin
                            memory[rb_addr] = rb_wdata;
                            register_writes++;
                        end
                    end else
                        bus_value = memory_value(rb_addr);
                end
                4'd3: begin
                    bus_error |= !(offset <= 12'h018 || (offset >= 12'h040 && offset <= 12'h078));
                    if (!bus_error) begin
                        lb_req <= 1'b1;
                        lb_we <= rb_we;
                        lb_addr <= offset;
                        lb_wdata <= rb_wdata;
                        bus_local = 1;
                        bus_wait = 2;
                    end
                end
                4'd4: begin
                    bus_error |= !(offset <= 12'h01C || offset[11:8] == 4'h1);
                    if (!bus_error) begin
                        if (rb_we)
                            flash_write(offset, rb_wdata);
                        else
                            bus_value = flash_read(offset);
                    end
                end
                4'd5: begin
                    bit refused;
                    hist_log.push_back({rb_we, 15'd0, rb_addr});
                    bus_wait = $urandom_range(latency_max, latency_min);
                    bus_error |= hist_absent;
                    if (rb_we) begin
                        bus_error |= offset != 12'h000;
                        if (!bus_error)
                            hist_select = rb_wdata[3:0];
                    end else begin
                        bus_value = hist_read(offset, refused);
                        bus_error |= refused;
                    end
                end
                default:
                    bus_error = 1;
            endcase
        end
    end

    // Request held unchanged until its acknowledge, and none in reset
    bit        held = 0;
    bit        held_we;
    bit [15:0] held_addr;
    bit [31:0] held_wdata;

    always @(posedge clk) begin
        if (held)
            check(c_protocol, rb_req && rb_we == held_we && rb_addr == held_addr
                              && rb_wdata == held_wdata, "request changed before its acknowledge");
        if (rst)
            check(c_protocol, !rb_req, "request during reset");
        held <= rb_req && !rb_ack;
        held_we <= rb_we;
        held_addr <= rb_addr;
        held_wdata <= rb_wdata;
    end

    // PHY MODEL
    // The PHY samples at the MDC rising edge and drives read data after it, phy_delay later.
    bit [15:0] phy_registers [32][32];
    int        phy_delay = 1;
    int        phy_ones = 0;
    int        phy_bits = 0;
    bit [31:0] phy_frame = 0;
    bit        phy_reading = 0;
    int        phy_read_step = 0;
    bit [15:0] phy_read_value = 0;
    int        frames_seen = 0;

    task automatic phy_output(input bit drive, input bit value);
        #(phy_delay);
        phy_drive = drive;
        phy_out = value;
    endtask

    always @(posedge mdc) begin
        bit line;
        line = mdio_line;
        if (phy_reading) begin
            phy_read_step++;
            if (phy_read_step == 1)
                fork
                    phy_output(1'b1, 1'b0);
                join_none
            else if (phy_read_step <= 17)
                fork
                    phy_output(1'b1, phy_read_value[17 - phy_read_step]);
                join_none
            else begin
                phy_reading = 0;
                fork
                    phy_output(1'b0, 1'b1);
                join_none
            end
        end else if (phy_bits == 0) begin
            if (line)
                phy_ones++;
            else begin
                if (phy_ones >= 32) begin
                    phy_bits = 1;
                    phy_frame = 0;
                end
                phy_ones = 0;
            end
        end else begin
            // after ST 0: ST 1 in [12], OP [11:10], PHY [9:5], register [4:0]
            phy_frame = {phy_frame[30:0], line};
            phy_bits++;
            if (phy_bits == 14 && phy_frame[12:10] == 3'b110) begin
                frames_seen++;
                phy_reading = 1;
                phy_read_step = 0;
                phy_read_value = phy_registers[phy_frame[9:5]][phy_frame[4:0]];
                phy_bits = 0;
            end else if (phy_bits == 32) begin
                frames_seen++;
                if (phy_frame[30:28] == 3'b101 && phy_frame[17:16] == 2'b10)
                    phy_registers[phy_frame[27:23]][phy_frame[22:18]] = phy_frame[15:0];
                phy_bits = 0;
            end
        end
    end

    // Line bits at each MDC rising edge, and the timing of MDC
    bit [63:0] line_bits = 0;
    int        rises = 0;
    time       last_rise = 0;
    time       last_fall = 0;
    bit        out_at_rise = 0;
    bit        frame_read = 0;
    bit        clock_checks = 0;

    always @(posedge mdc) begin
        line_bits = {line_bits[62:0], mdio_line};
        rises++;
        out_at_rise = mdio_out;
        if (clock_checks && rises > 1)
            check(c_mdio_clock, $time - last_rise == 512 && $time - last_fall == 256,
                  $sformatf("MDC period %0t, low time %0t", $time - last_rise, $time - last_fall));
        last_rise = $time;
    end

    always @(negedge mdc)
        last_fall = $time;

    always @(negedge clk)
        if (clock_checks && mdio_busy) begin
            bit expect_drive;
            expect_drive = frame_read ? rises < 46 || (rises == 46 && mdc) : 1'b1;
            check(c_mdio_drive, mdio_drive == expect_drive,
                  $sformatf("mdio_drive %0d after %0d rises, MDC %0d", mdio_drive, rises, mdc));
            if (mdc && mdio_drive)
                check(c_mdio_clock, mdio_out == out_at_rise, "MDIO changed while MDC high");
        end else if (clock_checks)
            check(c_mdio_drive, !mdio_drive, "MDIO driven while idle");

    // HELPERS
    task automatic settle(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    function automatic words_t pattern(input int count, input bit [31:0] seed);
        words_t w;
        for (int k = 0; k < count; k++)
            w.push_back(seed * 32'h9E37_79B9 + k * 32'h0101_0101);
        return w;
    endfunction

    function automatic words_t memory_words(input int address, input int count);
        words_t w;
        for (int k = 0; k < count; k++)
            w.push_back(memory_value(address + 4 * k));
        return w;
    endfunction

    words_t none;

    // SCENARIOS
    task automatic test_read_write();
        bytes_t reply;
        bit [31:0] s;
        words_t data = pattern(3, 1);
        int prior = register_writes;

        run(8'h02, 8'd3, 32'h0000_1010, 0, data, EXECUTED, reply, s);
        check(c_write, same(reply, expected_reply(8'h02, 0, s, 32'h1010, 3, none)),
              {"write reply ", hex(reply)});
        check(c_write, register_writes == prior + 3 && memory_value(32'h1010) == data[0]
                       && memory_value(32'h1014) == data[1] && memory_value(32'h1018) == data[2],
              "memory after WRITE");

        run(8'h01, 8'd3, 32'h0000_1010, 0, none, EXECUTED, reply, s);
        check(c_read, same(reply, expected_reply(8'h01, 0, s, 32'h1010, 3, data)),
              {"read reply ", hex(reply)});

        run(8'h01, 8'd1, 32'h0000_2008, 0, none, EXECUTED, reply, s);
        check(c_read, same(reply, expected_reply(8'h01, 0, s, 32'h2008, 1, memory_words(32'h2008, 1))),
              {"read reply ", hex(reply)});

        // upper address bits are echoed and ignored
        run(8'h01, 8'd2, 32'hABCD_1010, 0, none, EXECUTED, reply, s);
        check(c_read, same(reply, expected_reply(8'h01, 0, s, 32'hABCD_1010, 2, data[0:1])),
              {"read reply ", hex(reply)});
    endtask

    task automatic test_bursts();
        bytes_t reply;
        bit [31:0] s;
        words_t data = pattern(64, 2);
        int prior;

        latency_max = 30;
        run(8'h01, 8'd64, 32'h0000_1100, 0, none, EXECUTED, reply, s);
        check(c_burst_read, reply.size() == 272
                            && same(reply, expected_reply(8'h01, 0, s, 32'h1100, 64,
                                                          memory_words(32'h1100, 64))),
              $sformatf("length %0d", reply.size()));

        prior = register_writes;
        run(8'h02, 8'd64, 32'h0000_0100, 0, data, EXECUTED, reply, s);
        check(c_burst_write, same(reply, expected_reply(8'h02, 0, s, 32'h0100, 64, none))
                             && register_writes == prior + 64, {"reply ", hex(reply)});
        run(8'h01, 8'd64, 32'h0000_0100, 0, none, EXECUTED, reply, s);
        check(c_burst_write, same(reply, expected_reply(8'h01, 0, s, 32'h0100, 64, data)),
              "read back after WRITE of 64 words");
        latency_max = 6;
    endtask

    // Cycles from cmd_valid to cmd_done, with rb_ack in the fourth cycle of rb_req as regbus
    // gives for a target on the reference clock
    task automatic test_timing();
        bytes_t reply;
        bit [31:0] s;
        int cycles [6];
        latency_max = 1;
        latency_min = 1;
        run(8'h01, 8'd1, 32'h0000_1000, 0, none, EXECUTED, reply, s);
        cycles[0] = last_cycles;
        run(8'h01, 8'd64, 32'h0000_1000, 0, none, EXECUTED, reply, s);
        cycles[1] = last_cycles;
        run(8'h02, 8'd1, 32'h0000_1000, 0, pattern(1, 9), EXECUTED, reply, s);
        cycles[2] = last_cycles;
        run(8'h02, 8'd64, 32'h0000_1000, 0, pattern(64, 9), EXECUTED, reply, s);
        cycles[3] = last_cycles;
        run(8'h01, 8'd0, 32'h0000_1000, 0, none, REJECTED, reply, s);
        cycles[4] = last_cycles;
        exchange(make_message(8'h01, 8'd0, s, 32'h1000, 0, none), host_ip, host_port, REPLAYED,
                 s[0], reply);
        cycles[5] = last_cycles;
        check(c_timing, cycles[0] == 50 + 11 && cycles[1] == 50 + 11 * 64 && cycles[2] == 50 + 14
                        && cycles[3] == 50 + 14 * 64 && cycles[4] == 40 && cycles[5] == 23,
              $sformatf("READ 1 %0d, READ 64 %0d, WRITE 1 %0d, WRITE 64 %0d, rejected %0d, replay %0d",
                        cycles[0], cycles[1], cycles[2], cycles[3], cycles[4], cycles[5]));
        latency_max = 6;
        latency_min = 0;
    endtask

    task automatic test_retry();
        bytes_t message, first, again, other;
        bit sent;
        bit [31:0] s;
        words_t data = pattern(1, 3);
        int prior, writes_before;

        // retried WRITE
        s = next_sequence++;
        message = make_message(8'h02, 8'd1, s, 32'h0000_0040, 0, data);
        exchange(message, host_ip, host_port, EXECUTED, sent, first);
        prior = register_writes;
        writes_before = write_attempts;
        exchange(message, host_ip, host_port, REPLAYED, sent, again);
        check(c_retry_reply, sent && same(again, first), {"replayed ", hex(again)});
        check(c_retry_once, register_writes == prior && write_attempts == writes_before,
              "retried WRITE reached the bus");
        check(c_retry_quiet, reply_writes == 0, $sformatf("%0d reply bytes written", reply_writes));

        // a retry with other contents is still a retry
        memory[32'h40] = 32'h1111_2222;
        message = make_message(8'h02, 8'd1, s, 32'h0000_0040, 0, pattern(1, 4));
        exchange(message, host_ip, host_port, REPLAYED, sent, again);
        check(c_retry_once, memory_value(32'h40) == 32'h1111_2222 && same(again, first),
              "retry with other data performed");

        // same sequence from another port and from another address
        exchange(message, host_ip, host_port + 16'd1, EXECUTED, sent, other);
        check(c_retry_other, memory_value(32'h40) == pattern(1, 4)[0], "other port not performed");
        memory[32'h40] = 32'h1111_2222;
        exchange(message, host_ip + 32'd1, host_port + 16'd1, EXECUTED, sent, other);
        check(c_retry_other, memory_value(32'h40) == pattern(1, 4)[0], "other address not performed");
        memory[32'h40] = 32'h1111_2222;
        exchange(message, host_ip, host_port, EXECUTED, sent, other);
        check(c_retry_last, memory_value(32'h40) == pattern(1, 4)[0],
              "a retry of an older reply was not performed");

        // retried READ keeps the data of the first answer
        s = next_sequence++;
        message = make_message(8'h01, 8'd2, s, 32'h0000_0040, 0, none);
        exchange(message, host_ip, host_port, EXECUTED, sent, first);
        memory[32'h40] = 32'h3333_4444;
        prior = accesses;
        exchange(message, host_ip, host_port, REPLAYED, sent, again);
        check(c_retry_reply, same(again, first) && accesses == prior, "retried READ");

        // retried rejected command, and a dropped payload leaves the store alone
        s = next_sequence++;
        message = make_message(8'h01, 8'd0, s, 32'h0000_0040, 0, none);
        exchange(message, host_ip, host_port, REJECTED, sent, first);
        exchange('{8'h4D, 8'h43, 8'h01}, host_ip, host_port, DROPPED, sent, other);
        exchange(message, host_ip, host_port, REPLAYED, sent, again);
        check(c_retry_reply, same(again, first) && first.size() == 16, "retried rejected command");
        check(c_retry_quiet, reply_writes == 0, "reply area rewritten by a replay");
    endtask

    task automatic reject(input int id, input bit [7:0] status, input bytes_t message);
        bytes_t reply, expected;
        bit sent;
        int prior = accesses;
        exchange(message, host_ip, host_port, REJECTED, sent, reply);
        expected = message[0:15];
        expected[2] |= 8'h80;
        expected[3] = status;
        expected[12] = 0;
        expected[13] = 0;
        expected[14] = 0;
        expected[15] = 0;
        check(id, sent && same(reply, expected) && accesses == prior,
              $sformatf("%s gave %s after %0d accesses", hex(message[0:15]), hex(reply),
                        accesses - prior));
    endtask

    task automatic test_rejects();
        bytes_t message, reply;
        bit sent;
        int prior;

        reject(c_malformed, 2, make_message(8'h01, 8'd0, next_sequence++, 32'h40, 0, none));
        reject(c_malformed, 2, make_message(8'h01, 8'd65, next_sequence++, 32'h40, 0, none));
        reject(c_malformed, 2, make_message(8'h01, 8'd1, next_sequence++, 32'h40, 0, pattern(1, 5)));
        reject(c_malformed, 2, make_message(8'h01, 8'd1, next_sequence++, 32'h42, 0, none));
        reject(c_malformed, 2, make_message(8'h02, 8'd2, next_sequence++, 32'h40, 0, pattern(1, 5)));
        reject(c_malformed, 2, make_message(8'h02, 8'd1, next_sequence++, 32'h40, 0, pattern(2, 5)));
        reject(c_malformed, 2, make_message(8'h02, 8'd1, next_sequence++, 32'h41, 0, pattern(1, 5)));
        reject(c_malformed, 2, make_message(8'h02, 8'd0, next_sequence++, 32'h40, 0, none));
        reject(c_malformed, 2, make_message(8'h10, 8'd1, next_sequence++, 0, 0, none));
        reject(c_malformed, 2, make_message(8'h11, 8'd0, next_sequence++, 32'h40_0000, 0, none));
        reject(c_malformed, 2, make_message(8'h12, 8'd0, next_sequence++, 32'h40_1000, 0, none));
        reject(c_malformed, 2, make_message(8'h13, 8'd8, next_sequence++, 32'h40_00F0, 0, pattern(8, 5)));
        reject(c_malformed, 2, make_message(8'h13, 8'd65, next_sequence++, 32'h40_0000, 0, pattern(65, 5)));
        reject(c_malformed, 2, make_message(8'h14, 8'd2, next_sequence++, 32'h40_0000, 16, pattern(2, 5)));
        reject(c_malformed, 2, make_message(8'h14, 8'd1, next_sequence++, 32'h40_0000, 32'h0100_0000,
                                            pattern(1, 5)));
        reject(c_malformed, 2, make_message(8'h15, 8'd0, next_sequence++, 0, 0, pattern(1, 5)));

        reject(c_unknown, 1, make_message(8'h00, 8'd1, next_sequence++, 32'h40, 0, none));
        reject(c_unknown, 1, make_message(8'h04, 8'd1, next_sequence++, 32'h40, 0, none));
        reject(c_unknown, 1, make_message(8'h16, 8'd0, next_sequence++, 0, 0, none));
        reject(c_unknown, 1, make_message(8'h81, 8'd1, next_sequence++, 32'h40, 0, none));

        // short payloads and a wrong magic
        for (int length = 0; length < 16; length += 5) begin
            message = make_message(8'h01, 8'd1, next_sequence++, 32'h40, 0, none);
            while (message.size() > length)
                void'(message.pop_back());
            prior = accesses;
            exchange(message, host_ip, host_port, DROPPED, sent, reply);
            check(c_short, !sent && reply_writes == 0 && accesses == prior,
                  $sformatf("%0d-byte payload answered", length));
        end
        message = make_message(8'h01, 8'd1, next_sequence++, 32'h40, 0, none);
        message[1] = 8'h44;
        prior = accesses;
        exchange(message, host_ip, host_port, DROPPED, sent, reply);
        check(c_magic, !sent && reply_writes == 0 && accesses == prior, "bad magic answered");
        message[0] = 8'h43;
        message[1] = 8'h4D;
        exchange(message, host_ip, host_port, DROPPED, sent, reply);
        check(c_magic, !sent && reply_writes == 0, "swapped magic answered");
    endtask

    task automatic test_register_errors();
        bytes_t reply;
        bit [31:0] s;
        words_t data = pattern(8, 6);
        int prior;

        error_address[32'h1214] = 1;
        run(8'h01, 8'd8, 32'h0000_1200, 0, none, EXECUTED, reply, s);
        check(c_read_error, same(reply, expected_reply(8'h01, 3, s, 32'h1200, 5,
                                                       memory_words(32'h1200, 5))),
              {"reply ", hex(reply)});
        run(8'h01, 8'd8, 32'h0000_1214, 0, none, EXECUTED, reply, s);
        check(c_read_error, same(reply, expected_reply(8'h01, 3, s, 32'h1214, 0, none)),
              {"reply ", hex(reply)});

        error_address[32'h020C] = 1;
        prior = write_attempts;
        run(8'h02, 8'd8, 32'h0000_0200, 0, data, EXECUTED, reply, s);
        check(c_write_error, same(reply, expected_reply(8'h02, 3, s, 32'h0200, 3, none))
                             && write_attempts == prior + 4
                             && memory_value(32'h208) == data[2] && !memory.exists(32'h210),
              $sformatf("reply %s, %0d attempts", hex(reply), write_attempts - prior));
        error_address.delete();

        run(8'h01, 8'd1, 32'h0000_6000, 0, none, EXECUTED, reply, s);
        check(c_target_error, same(reply, expected_reply(8'h01, 3, s, 32'h6000, 0, none)),
              {"reply ", hex(reply)});
        run(8'h02, 8'd2, 32'h0000_3FF8, 0, pattern(2, 7), EXECUTED, reply, s);
        check(c_target_error, same(reply, expected_reply(8'h02, 3, s, 32'h3FF8, 0, none)),
              {"reply ", hex(reply)});
    endtask

    function automatic bit writes_are(input bit [31:0] expected[$]);
        if (flash_writes.size() != expected.size())
            return 1'b0;
        foreach (expected[k])
            if (flash_writes[k] != expected[k])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic string writes_text();
        string s = "";
        foreach (flash_writes[k])
            s = {s, $sformatf("%03x=%04x ", flash_writes[k][31:20], flash_writes[k][15:0])};
        return s;
    endfunction

    function automatic bytes_t flash_bytes(input int address, input int count);
        bytes_t b;
        for (int k = 0; k < count; k++)
            b.push_back(flash_byte(address + k));
        return b;
    endfunction

    function automatic words_t flash_words(input int address, input int count);
        words_t w;
        for (int k = 0; k < count; k++)
            w.push_back({flash_byte(address + 4 * k), flash_byte(address + 4 * k + 1),
                         flash_byte(address + 4 * k + 2), flash_byte(address + 4 * k + 3)});
        return w;
    endfunction

    task automatic test_flash();
        bytes_t reply;
        bit [31:0] s, crc;
        bit [31:0] order[$];
        words_t data = pattern(16, 8);
        int prior;

        // ID
        flash_writes.delete();
        run(8'h10, 8'd0, 0, 0, none, EXECUTED, reply, s);
        check(c_flash_id, same(reply, expected_reply(8'h10, 0, s, 0, {8'd0, FLASH_JEDEC}, none)),
              {"reply ", hex(reply)});
        check(c_flash_order, writes_are('{{12'h00C, 4'd0, 16'd1}}), writes_text());

        // program 16 words inside a page, then read them back
        flash_writes.delete();
        run(8'h13, 8'd16, FLASH_PRIMARY + 32'h180, 0, data, EXECUTED, reply, s);
        check(c_flash_program, same(reply, expected_reply(8'h13, 0, s, FLASH_PRIMARY + 32'h180, 0, none))
                               && same_words(flash_words(FLASH_PRIMARY + 32'h180, 16), data),
              {"reply ", hex(reply)});
        order.delete();
        for (int k = 0; k < 16; k++)
            order.push_back({12'h100 + 12'(4 * k), 4'd0, data[k][15:0]});
        order.push_back({12'h004, 4'd0, 16'h0180});
        order.push_back({12'h008, 4'd0, 16'd64});
        order.push_back({12'h00C, 4'd0, 16'd3});
        check(c_flash_order, writes_are(order), writes_text());

        run(8'h11, 8'd16, FLASH_PRIMARY + 32'h180, 0, none, EXECUTED, reply, s);
        check(c_flash_read, same(reply, expected_reply(8'h11, 0, s, FLASH_PRIMARY + 32'h180, 16, data)),
              {"reply ", hex(reply)});
        run(8'h11, 8'd2, FLASH_PRIMARY + 32'h183, 0, none, EXECUTED, reply, s);
        check(c_flash_read, same(reply[16:$], flash_bytes(FLASH_PRIMARY + 32'h183, 8))
                            && reply.size() == 24, {"reply ", hex(reply)});
        flash_writes.delete();
        run(8'h11, 8'd64, FLASH_PRIMARY, 0, none, EXECUTED, reply, s);
        check(c_flash_read, same(reply, expected_reply(8'h11, 0, s, FLASH_PRIMARY, 64,
                                                       flash_words(FLASH_PRIMARY, 64))),
              {"reply ", hex(reply[0:15])});
        check(c_flash_order, writes_are('{{12'h004, 4'd0, 16'h0000}, {12'h008, 4'd0, 16'd256},
                                          {12'h00C, 4'd0, 16'd2}}), writes_text());

        // erase a sector holding data
        for (int k = 0; k < 64; k++)
            flash_memory[FLASH_PRIMARY + 32'h1_0000 + 1000 * k] = 8'h00;
        flash_writes.delete();
        run(8'h12, 8'd0, FLASH_PRIMARY + 32'h1_0000, 0, none, EXECUTED, reply, s);
        check(c_flash_erase, same(reply, expected_reply(8'h12, 0, s, FLASH_PRIMARY + 32'h1_0000, 0, none))
                             && flash_byte(FLASH_PRIMARY + 32'h1_0000 + 1000) == 8'hFF,
              {"reply ", hex(reply)});
        check(c_flash_order, writes_are('{{12'h004, 4'd0, 16'h0000}, {12'h00C, 4'd0, 16'd4}}),
              writes_text());

        // check good, then reboot
        crc = flash_crc32(FLASH_PRIMARY, 32'h300);
        flash_writes.delete();
        run(8'h14, 8'd1, FLASH_PRIMARY, 32'h300, '{crc}, EXECUTED, reply, s);
        check(c_flash_check, same(reply, expected_reply(8'h14, 0, s, FLASH_PRIMARY, crc, none))
                             && flash_good, {"reply ", hex(reply)});
        check(c_flash_order, writes_are('{{12'h004, 4'd0, 16'h0000}, {12'h008, 4'd0, 16'h0300},
                                          {12'h018, 4'd0, crc[15:0]}, {12'h00C, 4'd0, 16'd5}}),
              writes_text());
        flash_writes.delete();
        run(8'h15, 8'd0, 0, 0, none, EXECUTED, reply, s);
        check(c_reboot, same(reply, expected_reply(8'h15, 0, s, 0, 0, none)) && flash_pending
                        && writes_are('{{12'h00C, 4'd0, 16'h0006}}), {"reply ", hex(reply)});
        check(c_reboot, flash_commands[$] == 6, "reboot command");
        flash_commands.delete();
        run(8'h12, 8'd0, FLASH_PRIMARY + 32'h1_0000, 0, none, EXECUTED, reply, s);
        check(c_reboot, same(reply, expected_reply(8'h12, 4, s, FLASH_PRIMARY + 32'h1_0000, 0, none))
                        && flash_commands.size() == 0, {"erase while a reboot is pending ", hex(reply)});
        flash_pending = 0;

        // failed check clears the flag and a reboot is refused
        run(8'h14, 8'd1, FLASH_PRIMARY, 32'h300, '{~crc}, EXECUTED, reply, s);
        check(c_flash_check_failed, same(reply, expected_reply(8'h14, 6, s, FLASH_PRIMARY, crc, none))
                                    && !flash_good, {"reply ", hex(reply)});
        run(8'h15, 8'd0, 0, 0, none, EXECUTED, reply, s);
        check(c_reboot_refused, same(reply, expected_reply(8'h15, 4, s, 0, 0, none)) && !flash_pending,
              {"reply ", hex(reply)});

        // shipping area
        prior = flash_refused_count;
        flash_memory[32'h81_0005] = 8'h12;
        run(8'h12, 8'd0, 32'h81_0000, 0, none, EXECUTED, reply, s);
        check(c_flash_refused, same(reply, expected_reply(8'h12, 4, s, 32'h81_0000, 0, none))
                               && flash_byte(32'h81_0005) == 8'h12, {"reply ", hex(reply)});
        run(8'h13, 8'd2, 32'h80_00F8, 0, '{32'h0, 32'h0}, EXECUTED, reply, s);
        check(c_flash_refused, same(reply, expected_reply(8'h13, 4, s, 32'h80_00F8, 0, none))
                               && flash_refused_count == prior + 2, {"reply ", hex(reply)});

        // time-out in the controller
        flash_inject_timeout = 1;
        run(8'h12, 8'd0, FLASH_PRIMARY + 32'h2_0000, 0, none, EXECUTED, reply, s);
        check(c_flash_timeout, same(reply, expected_reply(8'h12, 5, s, FLASH_PRIMARY + 32'h2_0000, 0, none)),
              {"reply ", hex(reply)});
        flash_inject_timeout = 1;
        run(8'h14, 8'd1, FLASH_PRIMARY, 32'h300, '{crc}, EXECUTED, reply, s);
        check(c_flash_timeout, same(reply, expected_reply(8'h14, 5, s, FLASH_PRIMARY, 0, none)),
              {"reply ", hex(reply)});

        // busy past the guard, then a command that must wait for the busy flash
        flash_stuck = 1;
        run(8'h10, 8'd0, 0, 0, none, EXECUTED, reply, s);
        check(c_flash_guard, same(reply, expected_reply(8'h10, 5, s, 0, 0, none))
                             && last_cycles >= (1 << POLL_LIMIT_LOG2)
                             && last_cycles < (1 << POLL_LIMIT_LOG2) + 200,
              $sformatf("reply %s after %0d cycles", hex(reply), last_cycles));
        flash_writes.delete();
        fork
            begin
                settle(1500);
                flash_stuck = 0;
            end
        join_none
        run(8'h12, 8'd0, FLASH_PRIMARY + 32'h3_0000, 0, none, EXECUTED, reply, s);
        check(c_flash_wait, same(reply, expected_reply(8'h12, 0, s, FLASH_PRIMARY + 32'h3_0000, 0, none))
                            && last_cycles > 1500 && flash_violations == 0
                            && writes_are('{{12'h004, 4'd0, 16'h0000}, {12'h00C, 4'd0, 16'd4}}),
              $sformatf("reply %s after %0d cycles, writes %s", hex(reply), last_cycles, writes_text()));

        // register errors inside flash commands
        error_address[16'h400C] = 1;
        flash_commands.delete();
        run(8'h12, 8'd0, FLASH_PRIMARY + 32'h4_0000, 0, none, EXECUTED, reply, s);
        check(c_flash_register_error, same(reply, expected_reply(8'h12, 3, s, FLASH_PRIMARY + 32'h4_0000, 0, none))
                                      && flash_commands.size() == 0, {"reply ", hex(reply)});
        error_address.delete();
        error_address[16'h410C] = 1;
        run(8'h11, 8'd8, FLASH_PRIMARY + 32'h180, 0, none, EXECUTED, reply, s);
        check(c_flash_register_error, same(reply, expected_reply(8'h11, 3, s, FLASH_PRIMARY + 32'h180, 3,
                                                                 data[0:2])), {"reply ", hex(reply)});
        error_address.delete();

        check(c_flash_order, flash_violations == 0,
              $sformatf("%0d accesses while the flash was busy", flash_violations));
    endtask

    task automatic test_settings();
        bytes_t reply;
        bit [31:0] s;

        run(8'h01, 8'd7, 32'h0000_3000, 0, none, EXECUTED, reply, s);
        check(c_settings, same(reply, expected_reply(8'h01, 0, s, 32'h3000, 7,
                                                     '{32'h024D, 32'h4300_0001, 32'hC0A8_01C8,
                                                       32'h4D43, 0, 0, 0})),
              {"reply ", hex(reply)});
        check(c_settings, mac_address == 48'h024D_4300_0001 && ip_address == 32'hC0A8_01C8
                          && udp_port == 16'h4D43 && !phy_reset, "reset outputs");

        run(8'h02, 8'd5, 32'h0000_3000, 0, '{32'hFFFF_1234, 32'h5678_9ABC, 32'h0A00_0001,
                                             32'hABCD_1F90, 32'h1}, EXECUTED, reply, s);
        check(c_settings, mac_address == 48'h1234_5678_9ABC && ip_address == 32'h0A00_0001
                          && udp_port == 16'h1F90, "outputs after writes");
        check(c_phy_reset, phy_reset, "PHY_CONTROL[0] set");
        run(8'h01, 8'd5, 32'h0000_3000, 0, none, EXECUTED, reply, s);
        check(c_settings, same(reply, expected_reply(8'h01, 0, s, 32'h3000, 5,
                                                     '{32'h1234, 32'h5678_9ABC, 32'h0A00_0001,
                                                       32'h1F90, 32'h1})), {"reply ", hex(reply)});
        run(8'h02, 8'd1, 32'h0000_3010, 0, '{32'hFFFF_FFFE}, EXECUTED, reply, s);
        check(c_phy_reset, !phy_reset, "PHY_CONTROL[0] cleared");
        run(8'h02, 8'd4, 32'h0000_3000, 0, '{32'h024D, 32'h4300_0001, 32'hC0A8_01C8, 32'h4D43},
            EXECUTED, reply, s);
    endtask

    task automatic mdio_status(output bit [31:0] value, output int polls);
        bytes_t reply;
        bit [31:0] s;
        polls = 0;
        do begin
            run(8'h01, 8'd1, 32'h0000_3018, 0, none, EXECUTED, reply, s);
            value = {reply[16], reply[17], reply[18], reply[19]};
            polls++;
        end while (value[31] && polls < 400);
    endtask

    task automatic test_mdio();
        bytes_t reply;
        bit [31:0] s, value;
        int polls, frames;
        bit [63:0] expected;

        // write frame
        clock_checks = 1;
        frame_read = 0;
        rises = 0;
        run(8'h02, 8'd1, 32'h0000_3014, 0, '{{5'd0, 1'b1, 5'd5, 5'h1B, 16'hA55A}}, EXECUTED, reply, s);
        mdio_status(value, polls);
        expected = {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd5, 5'h1B, 2'b10, 16'hA55A};
        check(c_mdio_write, rises == 64 && line_bits == expected && !value[31] && polls > 1,
              $sformatf("%0d rises, line %016x, expected %016x", rises, line_bits, expected));
        check(c_mdio_write, phy_registers[5][5'h1B] == 16'hA55A, "PHY register not written");

        // read frames, PHY answering at once and 300 ns after its edge
        foreach (phy_registers[p, r])
            phy_registers[p][r] = 16'(p * 32'h0841 + r * 32'h1357);
        for (int pass = 0; pass < 2; pass++) begin
            phy_delay = pass == 0 ? 1 : 300;
            frame_read = 1;
            rises = 0;
            run(8'h02, 8'd1, 32'h0000_3014, 0, '{{5'd0, 1'b0, 5'd3 + 5'(pass), 5'd2, 16'hFFFF}},
                EXECUTED, reply, s);
            mdio_status(value, polls);
            expected = {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd3 + 5'(pass), 5'd2, 2'b10,
                        phy_registers[3 + pass][2]};
            check(c_mdio_read, rises == 64 && line_bits == expected, $sformatf(
                  "%0d rises, line %016x, expected %016x", rises, line_bits, expected));
            check(c_mdio_read, value == {16'd0, phy_registers[3 + pass][2]},
                  $sformatf("MDIO_STATUS %08x", value));
        end

        // second command while the first frame runs
        frames = frames_seen;
        frame_read = 1;
        rises = 0;
        phy_delay = 1;
        run(8'h02, 8'd1, 32'h0000_3014, 0, '{{5'd0, 1'b0, 5'd7, 5'd9, 16'h0}}, EXECUTED, reply, s);
        run(8'h02, 8'd1, 32'h0000_3014, 0, '{{5'd0, 1'b1, 5'd8, 5'd9, 16'h1234}}, EXECUTED, reply, s);
        mdio_status(value, polls);
        settle(200);
        check(c_mdio_busy, frames_seen == frames + 1 && value == {16'd0, phy_registers[7][9]}
                           && phy_registers[8][9] != 16'h1234 && rises == 64,
              $sformatf("%0d frames, status %08x", frames_seen - frames, value));
        clock_checks = 0;
    endtask

    task automatic test_counters();
        bytes_t reply;
        bit [31:0] s;
        words_t expected;

        for (int i = 0; i <= 10; i++)
            for (int k = 0; k < i + 3; k++) begin
                @(negedge clk);
                net_event = 11'(1) << i;
            end
        @(negedge clk);
        net_event = 11'h7FF;
        @(negedge clk);
        net_event = 11'h7FF;
        @(negedge clk);
        net_event = 0;

        for (int i = 0; i < 10; i++)
            expected.push_back(i + 5);
        for (int k = 0; k < 4; k++)
            expected.push_back(tally[k]);
        expected.push_back(15);
        run(8'h01, 8'd15, 32'h0000_3040, 0, none, EXECUTED, reply, s);
        check(c_counters, same(reply, expected_reply(8'h01, 0, s, 32'h3040, 15, expected)),
              {"reply ", hex(reply)});
        run(8'h01, 8'd4, 32'h0000_3068, 0, none, EXECUTED, reply, s);
        check(c_command_counters, same(reply, expected_reply(8'h01, 0, s, 32'h3068, 4,
                                       '{tally[0] - 1, tally[1], tally[2], tally[3]})),
              {"reply ", hex(reply)});
    endtask

    // HISTOGRAM READS
    function automatic bytes_t bin_bytes(input int histogram, input int first, input int count);
        bytes_t b;
        for (int k = 0; k < count; k++) begin
            bit [39:0] field = {5'd0, bin_value(histogram, first + k)};
            for (int i = 4; i >= 0; i--)
                b.push_back(field[8 * i +: 8]);
        end
        return b;
    endfunction

    function automatic bytes_t hist_reply(input bit [7:0] status, input bit [31:0] sequence_number,
                                          input bit [31:0] address, input int histogram,
                                          input int first, input int count);
        bytes_t b = expected_reply(8'h03, status, sequence_number, address, count, none);
        b = {b, bin_bytes(histogram, first, count)};
        return b;
    endfunction

    // The target 5 accesses of one HIST_READ, and of the bin after the last when one failed
    function automatic bit hist_accesses_are(input int histogram, input int first, input int count,
                                             input bit failed_high);
        int expected = 1 + 2 * count + (failed_high ? 2 : 0);
        if (hist_log.size() != expected || hist_log[0] != {1'b1, 15'd0, 16'h5000})
            return 1'b0;
        for (int k = 1; k < expected; k++)
            if (hist_log[k] != {1'b0, 15'd0, 16'h5800 + 16'(8 * (first + (k - 1) / 2))
                                                + 16'(4 * ((k - 1) % 2))})
                return 1'b0;
        return hist_select == 4'(histogram);
    endfunction

    function automatic string log_text();
        string s = "";
        foreach (hist_log[k])
            s = {s, $sformatf("%s%04x ", hist_log[k][31] ? "w" : "r", hist_log[k][15:0])};
        return s;
    endfunction

    task automatic test_histograms();
        bytes_t reply, first, again;
        bytes_t whole, expected;
        bytes_t message;
        bit sent;
        bit [31:0] s;
        int prior;

        // one command of 64 bins, and smaller ones at odd places
        hist_log.delete();
        run(8'h03, 8'd64, 32'h0000_0005, 0, none, EXECUTED, reply, s);
        check(c_hist_read, reply.size() == 336 && same(reply, hist_reply(0, s, 5, 5, 0, 64)),
              $sformatf("length %0d, %s", reply.size(), hex(reply[0:31])));
        check(c_hist_order, hist_accesses_are(5, 0, 64, 0), log_text());
        hist_log.delete();
        run(8'h03, 8'd1, 32'h0000_000C, 32'd255, none, EXECUTED, reply, s);
        check(c_hist_read, same(reply, hist_reply(0, s, 12, 12, 255, 1)), {"reply ", hex(reply)});
        check(c_hist_order, hist_accesses_are(12, 255, 1, 0), log_text());
        hist_log.delete();
        run(8'h03, 8'd56, 32'h0000_0000, 32'd200, none, EXECUTED, reply, s);
        check(c_hist_read, same(reply, hist_reply(0, s, 0, 0, 200, 56)), {"reply ", hex(reply[0:31])});
        check(c_hist_order, hist_accesses_are(0, 200, 56, 0), log_text());
        hist_log.delete();
        run(8'h03, 8'd3, 32'h0000_0009, 32'd61, none, EXECUTED, reply, s);
        check(c_hist_read, same(reply, hist_reply(0, s, 9, 9, 61, 3)), {"reply ", hex(reply)});
        check(c_hist_order, hist_accesses_are(9, 61, 3, 0), log_text());

        // every histogram whole, as the host reads it
        latency_max = 12;
        for (int h = 0; h < 16; h++) begin
            whole.delete();
            expected.delete();
            for (int part = 0; part < 4; part++) begin
                run(8'h03, 8'd64, 32'(h), 32'(64 * part), none, EXECUTED, reply, s);
                whole = {whole, reply[16:$]};
                check(c_hist_whole, reply.size() == 336 && reply[3] == 0
                                    && {reply[12], reply[13], reply[14], reply[15]} == 64,
                      $sformatf("histogram %0d part %0d: %s", h, part, hex(reply[0:15])));
            end
            expected = bin_bytes(h, 0, 256);
            check(c_hist_whole, same(whole, expected), $sformatf("histogram %0d bins differ", h));
        end
        latency_max = 6;

        // malformed
        reject(c_hist_malformed, 2, make_message(8'h03, 8'd0, next_sequence++, 1, 0, none));
        reject(c_hist_malformed, 2, make_message(8'h03, 8'd65, next_sequence++, 1, 0, none));
        reject(c_hist_malformed, 2, make_message(8'h03, 8'd200, next_sequence++, 1, 0, none));
        reject(c_hist_malformed, 2, make_message(8'h03, 8'd1, next_sequence++, 1, 0, pattern(1, 5)));
        reject(c_hist_malformed, 2, make_message(8'h03, 8'd4, next_sequence++, 32'h10, 0, none));
        reject(c_hist_malformed, 2, make_message(8'h03, 8'd4, next_sequence++, 32'h8000_0003, 0, none));
        reject(c_hist_malformed, 2, make_message(8'h03, 8'd4, next_sequence++, 3, 32'h100, none));
        reject(c_hist_malformed, 2, make_message(8'h03, 8'd4, next_sequence++, 3, 32'h8000_0000, none));
        reject(c_hist_malformed, 2, make_message(8'h03, 8'd64, next_sequence++, 3, 193, none));
        reject(c_hist_malformed, 2, make_message(8'h03, 8'd2, next_sequence++, 3, 255, none));
        message = make_message(8'h03, 8'd4, next_sequence++, 3, 0, none);
        void'(message.pop_back());
        prior = accesses;
        exchange(message, host_ip, host_port, DROPPED, sent, reply);
        check(c_hist_malformed, !sent && accesses == prior, "15-byte HIST_READ answered");

        // rb_err on a low word, on a high word and on the select write
        error_address[16'h5800 + 8 * 20] = 1;
        hist_log.delete();
        run(8'h03, 8'd64, 32'h0000_0007, 0, none, EXECUTED, reply, s);
        check(c_hist_error, same(reply, hist_reply(3, s, 7, 7, 0, 20)),
              $sformatf("length %0d, %s", reply.size(), hex(reply[0:15])));
        check(c_hist_error, hist_log.size() == 1 + 2 * 20 + 1, log_text());
        error_address.delete();
        error_address[16'h5800 + 8 * 70 + 4] = 1;
        hist_log.delete();
        run(8'h03, 8'd64, 32'h0000_0002, 32'd64, none, EXECUTED, reply, s);
        check(c_hist_error, same(reply, hist_reply(3, s, 2, 2, 64, 6)),
              $sformatf("length %0d, %s", reply.size(), hex(reply[0:15])));
        check(c_hist_order, hist_accesses_are(2, 64, 6, 1), log_text());
        error_address.delete();
        error_address[16'h5000] = 1;
        hist_log.delete();
        run(8'h03, 8'd64, 32'h0000_0004, 0, none, EXECUTED, reply, s);
        check(c_hist_error, same(reply, hist_reply(3, s, 4, 4, 0, 0)) && hist_log.size() == 1,
              {"reply ", hex(reply), " accesses ", log_text()});
        error_address.delete();

        // a retry gets the first answer although the bins have changed since
        s = next_sequence++;
        message = make_message(8'h03, 8'd64, s, 32'h0000_000B, 32'd128, none);
        exchange(message, host_ip, host_port, EXECUTED, sent, first);
        hist_offset = 35'h1_0000_0101;
        hist_log.delete();
        reply_writes = 0;
        exchange(message, host_ip, host_port, REPLAYED, sent, again);
        check(c_hist_retry, sent && again.size() == 336 && same(again, first)
                            && hist_log.size() == 0 && reply_writes == 0,
              $sformatf("replayed %0d bytes, %0d accesses", again.size(), hist_log.size()));
        run(8'h03, 8'd64, 32'h0000_000B, 32'd128, none, EXECUTED, reply, s);
        check(c_hist_retry, same(reply, hist_reply(0, s, 11, 11, 128, 64)) && !same(reply, first),
              "new sequence number not performed");
        hist_offset = 0;

        // a board whose target 5 answers rb_err, as release 1.0
        hist_absent = 1;
        run(8'h03, 8'd64, 32'h0000_0001, 0, none, EXECUTED, reply, s);
        check(c_hist_absent, same(reply, hist_reply(3, s, 1, 1, 0, 0)), {"reply ", hex(reply)});
        hist_absent = 0;

        // cycles at the fastest answer
        latency_max = 1;
        latency_min = 1;
        run(8'h03, 8'd1, 32'h0000_0001, 0, none, EXECUTED, reply, s);
        prior = last_cycles;
        run(8'h03, 8'd64, 32'h0000_0001, 0, none, EXECUTED, reply, s);
        $display("HIST_READ of 1 bin in %0d cycles, of 64 bins in %0d cycles", prior, last_cycles);
        check(c_hist_timing, prior == 57 + 19 && last_cycles == 57 + 19 * 64,
              $sformatf("HIST_READ 1 %0d, HIST_READ 64 %0d", prior, last_cycles));
        latency_max = 6;
        latency_min = 0;
    endtask

    // RUN
    initial begin
        foreach (payload[k])
            payload[k] = 8'h00;
        foreach (reply_area[k])
            reply_area[k] = 8'h00;
        void'($urandom(7));
        settle(5);
        @(negedge clk);
        rst = 1'b0;
        settle(5);

        test_read_write();
        test_bursts();
        test_timing();
        test_retry();
        test_rejects();
        test_register_errors();
        test_flash();
        test_settings();
        test_mdio();
        test_counters();
        test_histograms();
        report();
    end

    initial begin
        #20ms;
        $display("[%0t] FAIL time limit reached", $time);
        report();
    end

endmodule

`default_nettype wire
