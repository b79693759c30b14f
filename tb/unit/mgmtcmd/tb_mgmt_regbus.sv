// Testbench for the command engine on the real register-bus decoder, with the management registers.
`timescale 1ns/1ps
`default_nettype none

module tb_mgmt_regbus;

    `include "checks.svh"

    reg clk = 1'b0;
    reg cell_clk = 1'b0;
    reg link_clk = 1'b0;
    always #4 clk = ~clk;
    always #5.55 cell_clk = ~cell_clk;
    always #3.33 link_clk = ~link_clk;
    reg rst = 1'b1;
    reg cell_rst = 1'b1;
    reg link_rst = 1'b1;

    // The resets are released DRIVE_DELAY after a clock edge, as from a register. Verilator lets a
    // process woken by the edge change them before the flip-flops of that edge have sampled them.
    localparam realtime DRIVE_DELAY = 1ns;

    // STUB NET
    reg         cmd_valid = 1'b0;
    reg  [10:0] cmd_length = 11'd0;
    wire        cmd_take;
    wire [10:0] cmd_rd_addr;
    reg  [7:0]  cmd_rd_data = 8'd0;
    wire        reply_wr;
    wire [8:0]  reply_wr_addr;
    wire [7:0]  reply_wr_data;
    wire        cmd_done;
    wire        reply_send;
    wire [8:0]  reply_length;

    wire        rb_req, rb_we, rb_ack, rb_err;
    wire [15:0] rb_addr;
    wire [31:0] rb_wdata, rb_rdata;
    wire        count_executed, count_replayed, count_rejected, count_dropped;

    wire        mgmt_lb_req, mgmt_lb_we;
    wire [11:0] mgmt_lb_addr;
    wire [31:0] mgmt_lb_wdata, mgmt_lb_rdata;
    wire        time_lb_req, time_lb_we, flash_lb_req, flash_lb_we;
    wire [11:0] time_lb_addr, flash_lb_addr;
    wire [31:0] time_lb_wdata, flash_lb_wdata;
    wire        cell_lb_req, cell_lb_we, link_lb_req, link_lb_we;
    wire [11:0] cell_lb_addr, link_lb_addr;
    wire [31:0] cell_lb_wdata, link_lb_wdata;
    reg  [31:0] cell_lb_rdata = 32'd0;
    wire        hist_lb_req, hist_lb_we;
    wire [11:0] hist_lb_addr;
    wire [31:0] hist_lb_wdata;
    reg  [31:0] hist_lb_rdata = 32'd0;
    reg         hist_ready = 1'b0;

    wire        mdio_start, mdio_write, mdio_busy, mdc, mdio_out, mdio_drive, phy_reset;
    wire [4:0]  mdio_phy, mdio_register;
    wire [15:0] mdio_wdata, mdio_rdata;
    wire [47:0] mac_address;
    wire [31:0] ip_address;
    wire [15:0] udp_port;

    // DUT
    mgmt_command engine (
        .ref_clk(clk), .ref_rst(rst),
        .cmd_valid(cmd_valid), .cmd_length(cmd_length), .cmd_source_ip(32'hC0A8_0105),
        .cmd_source_port(16'd5000), .cmd_take(cmd_take), .cmd_rd_addr(cmd_rd_addr),
        .cmd_rd_data(cmd_rd_data),
        .reply_wr(reply_wr), .reply_wr_addr(reply_wr_addr), .reply_wr_data(reply_wr_data),
        .cmd_done(cmd_done), .reply_send(reply_send), .reply_length(reply_length),
        .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .count_executed(count_executed), .count_replayed(count_replayed),
        .count_rejected(count_rejected), .count_dropped(count_dropped));

    regbus decoder (
        .ref_clk(clk), .ref_rst(rst),
        .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .time_lb_req(time_lb_req), .time_lb_we(time_lb_we), .time_lb_addr(time_lb_addr),
        .time_lb_wdata(time_lb_wdata), .time_lb_rdata(32'h7173_0000 | {20'd0, time_lb_addr}),
        .mgmt_lb_req(mgmt_lb_req), .mgmt_lb_we(mgmt_lb_we), .mgmt_lb_addr(mgmt_lb_addr),
        .mgmt_lb_wdata(mgmt_lb_wdata), .mgmt_lb_rdata(mgmt_lb_rdata),
        .flash_lb_req(flash_lb_req), .flash_lb_we(flash_lb_we), .flash_lb_addr(flash_lb_addr),
        .flash_lb_wdata(flash_lb_wdata), .flash_lb_rdata(32'd0),
        .cell_clk(cell_clk), .cell_rst(cell_rst), .cell_ready(1'b1),
        .cell_lb_req(cell_lb_req), .cell_lb_we(cell_lb_we), .cell_lb_addr(cell_lb_addr),
        .cell_lb_wdata(cell_lb_wdata), .cell_lb_rdata(cell_lb_rdata),
        .hist_ready(hist_ready), .hist_lb_req(hist_lb_req), .hist_lb_we(hist_lb_we),
        .hist_lb_addr(hist_lb_addr), .hist_lb_wdata(hist_lb_wdata), .hist_lb_rdata(hist_lb_rdata),
        .link_clk(link_clk), .link_rst(link_rst), .link_ready(1'b0),
        .link_lb_req(link_lb_req), .link_lb_we(link_lb_we), .link_lb_addr(link_lb_addr),
        .link_lb_wdata(link_lb_wdata), .link_lb_rdata(32'd0));

    mgmt_regs registers (
        .ref_clk(clk), .ref_rst(rst),
        .lb_req(mgmt_lb_req), .lb_we(mgmt_lb_we), .lb_addr(mgmt_lb_addr), .lb_wdata(mgmt_lb_wdata),
        .lb_rdata(mgmt_lb_rdata),
        .net_event(11'd0), .count_executed(count_executed), .count_replayed(count_replayed),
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
        .mdc(mdc), .mdio_out(mdio_out), .mdio_drive(mdio_drive), .mdio_in(1'b1));

    // CELL REGISTERS
    // Words 0 to 8 of the cell map. As in the cell registers, a read answers on the third edge
    // after the lb_req cycle began, and lb_rdata shows a poison word until then.
    reg [31:0] cell_words [0:8];
    reg [31:0] cell_answer;
    reg [1:0]  cell_wait = 2'd0;
    initial
        for (int k = 0; k < 9; k++)
            cell_words[k] = 32'hCE11_0000 + k;

    always @(posedge cell_clk)
        if (cell_lb_req) begin
            if (cell_lb_we && cell_lb_addr < 12'h024)
                cell_words[cell_lb_addr[5:2]] <= cell_lb_wdata;
            if (!cell_lb_we) begin
                cell_lb_rdata <= 32'hDEAD_BEEF;
                cell_answer <= cell_lb_addr < 12'h024 ? cell_words[cell_lb_addr[5:2]] : 32'd0;
                cell_wait <= 2'd2;
            end
        end else if (cell_wait != 2'd0) begin
            if (cell_wait == 2'd1)
                cell_lb_rdata <= cell_answer;
            cell_wait <= cell_wait - 2'd1;
        end

    // HISTOGRAM WINDOW
    // HIST_SELECT and the frozen bins, answered on the fourth edge after the lb_req cycle as the
    // histogram unit does, with a poison word until then.
    reg [3:0]  hist_select = 4'd0;
    reg [31:0] hist_answer;
    reg [2:0]  hist_wait = 3'd0;

    function automatic bit [34:0] bin_value(input int histogram, input int bin);
        return 35'(histogram) * 35'h3_1234_5678 + 35'(bin) * 35'h0_0101_0101 + 35'h4_8000_0001;
    endfunction

    always @(posedge cell_clk)
        if (hist_lb_req) begin
            if (hist_lb_we && hist_lb_addr == 12'h000)
                hist_select <= hist_lb_wdata[3:0];
            if (!hist_lb_we) begin
                hist_lb_rdata <= 32'hDEAD_BEEF;
                hist_answer <= hist_lb_addr == 12'h000 ? {28'd0, hist_select}
                             : hist_lb_addr == 12'h010 ? 32'h4849_0001
                             : !hist_lb_addr[11] ? 32'd0
                             : hist_lb_addr[2] ? {29'd0, bin_value(hist_select, hist_lb_addr[10:3])[34:32]}
                             : bin_value(hist_select, hist_lb_addr[10:3])[31:0];
                hist_wait <= 3'd3;
            end
        end else if (hist_wait != 3'd0) begin
            if (hist_wait == 3'd1)
                hist_lb_rdata <= hist_answer;
            hist_wait <= hist_wait - 3'd1;
        end

    // CHECKS
    int c_identity, c_scratch, c_settings, c_counters, c_cell, c_link, c_unmapped, c_timing,
        c_histograms, c_hist_bridge, c_offset_1c;
    initial begin
        c_identity = check_add("ID through the decoder");
        c_scratch = check_add("SCRATCH written and read back");
        c_settings = check_add("management settings through target 3");
        c_counters = check_add("command counters through target 3");
        c_cell = check_add("cell target through its bridge");
        c_link = check_add("link target not ready answers status 3");
        c_unmapped = check_add("unmapped offset stops a burst with status 3");
        c_timing = check_add("READ of n words in 50 + 13 n cycles on target 3");
        c_histograms = check_add("HIST_READ with target 5 not ready answers status 3");
        c_hist_bridge = check_add("HIST_READ through the target 5 bridge");
        c_offset_1c = check_add("READ and WRITE at 16'h301C answer status 3 and change nothing");
    end

    // PAYLOAD AND REPLY
    typedef byte unsigned bytes_t[$];
    typedef bit [31:0] words_t[$];

    byte unsigned payload [0:2047];
    byte unsigned payload_read = 8'd0;
    byte unsigned reply_area [0:511];

    always @(posedge clk) begin
        // two cycles, as the slot RAM's output register
        payload_read <= payload[cmd_rd_addr];
        cmd_rd_data <= payload_read;
        if (reply_wr)
            reply_area[reply_wr_addr] = reply_wr_data;
    end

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

    bit [31:0] next_sequence = 32'h100;
    int        last_cycles;
    int        executed = 0;

    task automatic run(input bit [7:0] opcode, input bit [7:0] count, input bit [31:0] address,
                       input words_t words, output bytes_t reply, output bytes_t expected_head);
        bytes_t message = make_message(opcode, count, next_sequence, address, 0, words);
        int cycles = 0;
        expected_head = make_message(opcode | 8'h80, 0, next_sequence, address, 0, '{});
        next_sequence++;
        for (int k = 0; k < message.size(); k++)
            payload[k] = message[k];
        @(negedge clk);
        cmd_length = 11'(message.size());
        cmd_valid = 1'b1;
        while (!cmd_done && cycles < 100000) begin
            @(negedge clk);
            cycles++;
            if (cmd_take) begin
                @(negedge clk);
                cycles++;
                cmd_valid = 1'b0;
            end
        end
        last_cycles = cycles;
        reply.delete();
        if (reply_send)
            for (int k = 0; k < reply_length; k++)
                reply.push_back(reply_area[k]);
        executed++;
        @(negedge clk);
    endtask

    // Expected reply from its status, result and words
    function automatic bytes_t answer(input bytes_t head, input bit [7:0] status,
                                      input bit [31:0] result, input words_t words);
        bytes_t b = head;
        b[3] = status;
        b[12] = result[31:24];
        b[13] = result[23:16];
        b[14] = result[15:8];
        b[15] = result[7:0];
        foreach (words[k])
            push32(b, words[k]);
        return b;
    endfunction

    // RUN
    initial begin
        bytes_t reply, head;
        words_t none;

        repeat (5) @(posedge clk);
        #(DRIVE_DELAY);
        rst = 1'b0;
        cell_rst = 1'b0;
        link_rst = 1'b0;
        repeat (20) @(posedge clk);

        run(8'h01, 8'd1, 32'h0000_0000, none, reply, head);
        check(c_identity, same(reply, answer(head, 0, 1, '{32'h4D43_0001})), hex(reply));

        run(8'h02, 8'd1, 32'h0000_0004, '{32'h1234_5678}, reply, head);
        run(8'h01, 8'd2, 32'h0000_0000, none, reply, head);
        check(c_scratch, same(reply, answer(head, 0, 2, '{32'h4D43_0001, 32'h1234_5678})), hex(reply));

        run(8'h01, 8'd7, 32'h0000_3000, none, reply, head);
        check(c_settings, same(reply, answer(head, 0, 7, '{32'h024D, 32'h4300_0001, 32'hC0A8_01C8,
                                                          32'h4D43, 0, 0, 0})), hex(reply));
        check(c_timing, last_cycles == 50 + 13 * 7, $sformatf("seven words in %0d cycles", last_cycles));
        run(8'h01, 8'd1, 32'h0000_3000, none, reply, head);
        check(c_timing, last_cycles == 50 + 13, $sformatf("one word in %0d cycles", last_cycles));

        run(8'h01, 8'd1, 32'h0000_3068, none, reply, head);
        check(c_counters, same(reply, answer(head, 0, 1, '{executed - 1})), hex(reply));

        run(8'h02, 8'd3, 32'h0000_1004, '{32'hA, 32'hB, 32'hC}, reply, head);
        check(c_cell, same(reply, answer(head, 0, 3, '{})), hex(reply));
        run(8'h01, 8'd9, 32'h0000_1000, none, reply, head);
        $display("cell READ of nine words in %0d cycles", last_cycles);
        check(c_cell, same(reply, answer(head, 0, 9, '{32'hCE11_0000, 32'hA, 32'hB, 32'hC,
                                                     32'hCE11_0004, 32'hCE11_0005, 32'hCE11_0006,
                                                     32'hCE11_0007, 32'hCE11_0008})), hex(reply));

        run(8'h01, 8'd1, 32'h0000_2000, none, reply, head);
        check(c_link, same(reply, answer(head, 3, 0, '{})), hex(reply));

        run(8'h01, 8'd64, 32'h0000_3000, none, reply, head);
        check(c_unmapped, same(reply, answer(head, 3, 7, '{32'h024D, 32'h4300_0001, 32'hC0A8_01C8,
                                                         32'h4D43, 0, 0, 0})), hex(reply));

        // MDIO_STATUS is the last settings word, so 16'h301C is unmapped. The management
        // registers are read before and after, and only CMD_EXECUTED may move, by the four
        // commands from the first counter read to the second settings read.
        begin
            bytes_t settings_before, counters_before, settings_after, counters_after, expected;
            run(8'h01, 8'd7, 32'h0000_3000, none, settings_before, head);
            run(8'h01, 8'd15, 32'h0000_3040, none, counters_before, head);
            run(8'h01, 8'd1, 32'h0000_301C, none, reply, head);
            check(c_offset_1c, same(reply, answer(head, 3, 0, '{})), {"READ: ", hex(reply)});
            run(8'h02, 8'd1, 32'h0000_301C, '{32'h1234_5678}, reply, head);
            check(c_offset_1c, same(reply, answer(head, 3, 0, '{})), {"WRITE: ", hex(reply)});
            run(8'h01, 8'd7, 32'h0000_3000, none, settings_after, head);
            run(8'h01, 8'd15, 32'h0000_3040, none, counters_after, head);
            check(c_offset_1c, same(settings_after[16:$], settings_before[16:$]),
                  {"settings after: ", hex(settings_after[16:$]), "before: ", hex(settings_before[16:$])});
            expected = counters_before;
            {expected[16 + 40], expected[16 + 41], expected[16 + 42], expected[16 + 43]} =
                {expected[16 + 40], expected[16 + 41], expected[16 + 42], expected[16 + 43]} + 32'd4;
            check(c_offset_1c, counters_after.size() == 76 && same(counters_after[16:$], expected[16:$]),
                  {"counters after: ", hex(counters_after[16:$]), "expected: ", hex(expected[16:$])});
        end

        run(8'h03, 8'd64, 32'h0000_0006, none, reply, head);
        check(c_histograms, same(reply, answer(head, 3, 0, '{})), hex(reply));

        hist_ready = 1'b1;
        repeat (10) @(posedge clk);
        run(8'h03, 8'd64, 32'h0000_000D, none, reply, head);
        begin
            bytes_t expected;
            expected = answer(head, 0, 64, '{});
            for (int b = 0; b < 64; b++) begin
                bit [39:0] field;
                field = {5'd0, bin_value(13, b)};
                for (int i = 4; i >= 0; i--)
                    expected.push_back(field[8 * i +: 8]);
            end
            check(c_hist_bridge, same(reply, expected) && hist_select == 4'd13,
                  $sformatf("%0d bytes, %s", reply.size(), hex(reply[0:31])));
        end
        $display("HIST_READ of 64 bins through the bridge in %0d cycles", last_cycles);
        run(8'h01, 8'd1, 32'h0000_5010, none, reply, head);
        check(c_hist_bridge, same(reply, answer(head, 0, 1, '{32'h4849_0001})), hex(reply));
        report();
    end

    initial begin
        #5ms;
        $display("[%0t] FAIL time limit reached", $time);
        report();
    end

endmodule

`default_nettype wire
