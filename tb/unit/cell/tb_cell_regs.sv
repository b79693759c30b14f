// Testbench for the cell registers and per-port counters.
`timescale 1ns/1ps
`default_nettype none

module tb_cell_regs;

    `include "checks.svh"

    parameter SEED = 1;

    localparam READ_LATENCY = 3;
    // The cell bridge issues lb_req no closer than 11 cycles apart at 125 and 90 MHz
    localparam BRIDGE_SPACING = 11;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // DUT
    reg          rst = 1'b1;
    reg          lb_req = 0;
    reg          lb_we = 0;
    reg  [11:0]  lb_addr = 0;
    reg  [31:0]  lb_wdata = 0;
    wire [31:0]  lb_rdata;
    reg          init_done = 0;
    reg  [11:0]  free_count = 0;
    reg  [7:0]   port_down = 0;
    wire         flush;
    wire         ready;
    wire [7:0]   port_reset;
    wire [1:0]   inject_bits;
    wire         inject_arm;
    reg          link_write = 0;
    reg  [7:0]   event_valid = 0;
    reg  [23:0]  event_code = 0;
    reg  [111:0] event_length = 0;
    reg  [47:0]  event_skipped = 0;
    reg          lt_corrected = 0;
    reg          lt_uncorrectable = 0;
    reg          parity_error = 0;
    reg  [7:0]   flush_frame = 0;
    reg  [79:0]  flush_queued = 0;
    reg  [23:0]  flush_released = 0;
    reg  [7:0]   flush_waiting = 0;

    cell_regs dut (
        .clk(clk), .rst(rst),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata), .lb_rdata(lb_rdata),
        .init_done(init_done), .free_count(free_count), .port_down(port_down),
        .flush(flush), .ready(ready), .port_reset(port_reset),
        .lt_inject_bits(inject_bits), .lt_inject_arm(inject_arm), .link_write(link_write),
        .event_valid(event_valid), .event_code(event_code), .event_length(event_length),
        .event_skipped(event_skipped),
        .flush_frame(flush_frame), .flush_queued(flush_queued), .flush_released(flush_released),
        .flush_waiting(flush_waiting),
        .lt_corrected(lt_corrected), .lt_uncorrectable(lt_uncorrectable),
        .parity_error(parity_error));

    // CHECKS
    int c_counters, c_status, c_free, c_free_low, c_alarm, c_flush, c_ready, c_port_reset,
        c_inject, c_unmapped, c_link_counts, c_not_ready, c_answer_cycle, c_back_to_back,
        c_snapshot, c_read_cycle;
    initial begin
        c_counters = check_add("port counters follow the events");
        c_status = check_add("CELL_STATUS fields");
        c_free = check_add("FREE_COUNT");
        c_free_low = check_add("FREE_LOW is the low mark since the last read");
        c_alarm = check_add("alarms set by events, cleared by ALARM_CLEAR");
        c_flush = check_add("flush write gives one flush pulse");
        c_ready = check_add("ready low from the flush until initialized");
        c_port_reset = check_add("PORT_RESET field");
        c_inject = check_add("LT_INJECT arms once and disarms at the next link write");
        c_unmapped = check_add("unmapped addresses read zero");
        c_link_counts = check_add("link-table and parity counters");
        c_not_ready = check_add("no write performed while not ready");
        c_answer_cycle = check_add("lb_rdata changes only on the third edge after a read");
        c_back_to_back = check_add("reads at the bridge spacing return their own registers");
        c_snapshot = check_add("port counter reads keep the snapshot while events run");
        c_read_cycle = check_add("register value and FREE_LOW restart taken in the lb_req cycle");
    end

    // MODEL OF THE PORT COUNTERS
    longint model [8][12];
    longint model_seen [8][12];

    // The model changes on falling edges only. At the edge that ends the lb_req cycle of a
    // snapshot write it holds every event up to that cycle, which is what the copy holds.
    always @(posedge clk)
        if (lb_req && lb_we && lb_addr == 12'h024 && lb_wdata[0] && ready)
            model_seen = model;

    // As from the bridge: lb_req for one cycle, the other fields held until the next access, and
    // lb_rdata taken in the third cycle after lb_req
    task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] value);
        @(negedge clk);
        lb_req = 1;
        lb_we = we;
        lb_addr = addr;
        lb_wdata = data;
        @(negedge clk);
        lb_req = 0;
        repeat (READ_LATENCY - 1) @(negedge clk);
        value = lb_rdata;
    endtask

    // ANSWER CYCLE
    bit [2:0]    read_history = 0;
    logic [31:0] rdata_before = 0;

    always @(posedge clk) begin
        if (!rst && lb_rdata != rdata_before)
            check(c_answer_cycle, read_history[2],
                  $sformatf("lb_rdata %h to %h with reads %b in the last three cycles", rdata_before,
                            lb_rdata, read_history));
        rdata_before <= lb_rdata;
        read_history <= {read_history[1:0], lb_req & ~lb_we};
    end

    task automatic write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        access(1, addr, data, unused);
    endtask

    function automatic logic [11:0] counter_address(input int port, input int k);
        return 12'h100 + 12'(port * 'h80) + 12'(k * 8);
    endfunction

    // Port counters are read from the snapshot copy, complete once COUNTER_CONTROL [8] falls
    task automatic snapshot();
        logic [31:0] control;
        write(12'h024, 32'h1);
        control = 32'h100;
        for (int poll = 0; poll < 40 && control[8]; poll++)
            access(0, 12'h024, 0, control);
        check(c_counters, !control[8], "snapshot copy still in progress after 40 polls");
    endtask

    task automatic counter_read(input int port, input int k, output longint value);
        logic [31:0] low, high;
        access(0, counter_address(port, k), 0, low);
        access(0, counter_address(port, k) + 12'h4, 0, high);
        value = {high, low};
    endtask

    // Random events for a number of cycles, mirrored into the model
    task automatic events(input int count);
        repeat (count) begin
            @(negedge clk);
            event_valid = 0;
            event_skipped = 0;
            for (int n = 0; n < 8; n++) begin
                logic [2:0] code;
                logic [13:0] length;
                logic [5:0] skipped;
                code = 3'($urandom_range(7));
                length = 14'($urandom_range(9018, 1));
                skipped = ($urandom_range(9) == 0) ? 6'($urandom_range(63)) : 6'd0;
                event_code[3*n +: 3] = code;
                event_length[14*n +: 14] = length;
                event_skipped[6*n +: 6] = skipped;
                model[n][9] += skipped;
                if ($urandom_range(1)) begin
                    event_valid[n] = 1;
                    if (code == 7) begin
                        model[n][0]++;
                        model[n][1] += length;
                    end else begin
                        model[n][code + 2]++;
                    end
                end
            end
        end
        @(negedge clk);
        event_valid = 0;
        event_skipped = 0;
    endtask

    // One-cycle flush counts from the writers, descriptor FIFOs, release queue and reassembly
    task automatic flush_counts(input int count);
        repeat (count) begin
            @(negedge clk);
            for (int n = 0; n < 8; n++) begin
                flush_frame[n] = 1'($urandom_range(1));
                flush_queued[10*n +: 10] = 10'($urandom_range(512));
                flush_released[3*n +: 3] = 3'($urandom_range(4));
                flush_waiting[n] = 1'($urandom_range(1));
                model[n][11] += flush_frame[n] + flush_queued[10*n +: 10] + flush_released[3*n +: 3]
                              + flush_waiting[n];
            end
            @(negedge clk);
            flush_frame = 0;
            flush_queued = 0;
            flush_released = 0;
            flush_waiting = 0;
            repeat ($urandom_range(3)) @(negedge clk);
        end
    endtask

    task automatic compare_counters(input string where);
        longint value;
        snapshot();
        for (int n = 0; n < 8; n++)
            for (int k = 0; k < 12; k++) begin
                counter_read(n, k, value);
                check(c_counters, value == model_seen[n][k],
                      $sformatf("%s: port %0d counter %0d reads %0d, expected %0d", where, n, k, value,
                                model_seen[n][k]));
            end
    endtask

    int flush_pulses = 0;
    always @(posedge clk) if (flush) flush_pulses++;

    logic [31:0] value;
    logic [11:0] unmapped [7] = '{12'h030, 12'h0FC, 12'h160, 12'h17C, 12'h500, 12'h102, 12'hFFC};

    initial begin
        void'($urandom(SEED));
        repeat (3) @(negedge clk);
        rst = 0;

        // NOT INITIALIZED: writes are ignored, reads still answer
        write(12'h00C, 32'h0000_FF00);
        access(0, 12'h00C, 0, value);
        check(c_not_ready, value == 0 && port_reset == 0 && !ready, "write taken before init_done");
        init_done = 1;
        free_count = 2048;
        @(negedge clk);
        check(c_ready, ready, "not ready once initialized");

        // COUNTERS
        events(2000);
        flush_counts(40);
        compare_counters("random events");

        // LOST-CLOCK EVENTS COUNT RISING EDGES OF port_down
        for (int i = 0; i < 5; i++) begin
            @(negedge clk);
            port_down = 8'b1010_0101;
            for (int n = 0; n < 8; n++)
                if (port_down[n])
                    model[n][10]++;
            repeat (3) @(negedge clk);
            access(0, 12'h000, 0, value);
            check(c_status, value[15:8] == 8'b1010_0101 && value[0] == 1, $sformatf("status %h", value));
            @(negedge clk);
            port_down = 0;
        end
        compare_counters("lost-clock events");

        // COUNTERS READ WHILE EVENTS RUN
        snapshot();
        fork
            events(600);
            begin
                repeat (5) @(negedge clk);
                for (int n = 0; n < 8; n++)
                    for (int k = 0; k < 12; k++) begin
                        longint count;
                        counter_read(n, k, count);
                        check(c_snapshot, count == model_seen[n][k],
                              $sformatf("port %0d counter %0d reads %0d, expected %0d", n, k, count,
                                        model_seen[n][k]));
                    end
            end
        join
        compare_counters("after events under reads");

        // FREE COUNT AND LOW MARK
        access(0, 12'h020, 0, value);
        for (int round = 0; round < 4; round++) begin
            int low;
            low = free_count;           // the mark restarts from the count at the last read
            repeat (200) begin
                @(negedge clk);
                free_count = 12'($urandom_range(2048, 300 + 100 * round));
                if (free_count < low)
                    low = free_count;
            end
            @(negedge clk);
            access(0, 12'h004, 0, value);
            check(c_free, value == {20'd0, free_count}, $sformatf("FREE_COUNT %0d", value));
            if (free_count < low)
                low = free_count;
            access(0, 12'h020, 0, value);
            check(c_free_low, value == low, $sformatf("FREE_LOW %0d, expected %0d", value, low));
        end
        // The mark restarts from the count at the read, even when the count rises in the next cycle
        @(negedge clk);
        free_count = 500;
        fork
            access(0, 12'h020, 0, value);
            begin
                @(negedge clk);
                @(negedge clk);
                free_count = 1500;
            end
        join
        repeat (20) @(negedge clk);
        access(0, 12'h020, 0, value);
        check(c_free_low, value == 500, $sformatf("FREE_LOW %0d after a rise, expected 500", value));

        // FREE_COUNT and the FREE_LOW restart come from the lb_req cycle, and a drop while the
        // answer is on its way belongs to the next mark
        @(negedge clk);
        free_count = 900;
        fork
            access(0, 12'h004, 0, value);
            begin
                @(negedge clk);
                @(negedge clk);
                free_count = 1100;
            end
        join
        check(c_read_cycle, value == 900,
              $sformatf("FREE_COUNT %0d, expected 900 from the lb_req cycle", value));
        free_count = 700;
        fork
            access(0, 12'h020, 0, value);
            begin
                @(negedge clk);
                @(negedge clk);
                free_count = 1800;
            end
        join
        check(c_free_low, value == 700, $sformatf("FREE_LOW %0d, expected 700", value));
        fork
            access(0, 12'h020, 0, value);
            begin
                @(negedge clk);
                @(negedge clk);
                free_count = 600;
                @(negedge clk);
                free_count = 1800;
            end
        join
        check(c_read_cycle, value == 700,
              $sformatf("FREE_LOW %0d, expected 700 from the lb_req cycle", value));
        access(0, 12'h020, 0, value);
        check(c_read_cycle, value == 600,
              $sformatf("FREE_LOW %0d after a drop during the read, expected 600", value));
        free_count = 2048;

        // ALARMS AND LINK-TABLE COUNTERS
        repeat (7) begin
            @(negedge clk);
            lt_corrected = 1;
            @(negedge clk);
            lt_corrected = 0;
        end
        repeat (3) begin
            @(negedge clk);
            lt_uncorrectable = 1;
            @(negedge clk);
            lt_uncorrectable = 0;
        end
        @(negedge clk);
        parity_error = 1;
        @(negedge clk);
        parity_error = 0;
        access(0, 12'h010, 0, value);
        check(c_link_counts, value == 7, $sformatf("LT_CORRECTED %0d", value));
        access(0, 12'h014, 0, value);
        check(c_link_counts, value == 3, $sformatf("LT_UNCORRECTABLE %0d", value));
        access(0, 12'h018, 0, value);
        check(c_link_counts, value == 1, $sformatf("BUF_PARITY %0d", value));

        // BACK-TO-BACK READS
        // Neighbours differ, so a late answer returns the previous register's value.
        begin
            logic [11:0] address [6];
            logic [31:0] expected [6];
            address[0] = 12'h010;
            address[1] = 12'h014;
            address[2] = 12'h004;
            address[3] = counter_address(2, 1);
            address[4] = 12'h018;
            address[5] = counter_address(5, 0);
            expected = '{7, 3, 2048, 32'(model_seen[2][1]), 1, 32'(model_seen[5][0])};
            foreach (address[i]) begin
                access(0, address[i], 0, value);
                check(c_back_to_back, value == expected[i],
                      $sformatf("address %h reads %h, expected %h", address[i], value, expected[i]));
                repeat (BRIDGE_SPACING - READ_LATENCY - 1) @(negedge clk);
            end
        end

        access(0, 12'h000, 0, value);
        check(c_alarm, value[2:1] == 2'b11, $sformatf("alarms %b", value[2:1]));
        write(12'h008, 32'h2);
        access(0, 12'h000, 0, value);
        check(c_alarm, value[2:1] == 2'b10, $sformatf("alarms after clearing the link alarm %b", value[2:1]));
        write(12'h008, 32'h4);
        access(0, 12'h000, 0, value);
        check(c_alarm, value[2:1] == 2'b00, $sformatf("alarms after clearing both %b", value[2:1]));

        // PORT_RESET
        write(12'h00C, 32'h0000_5A00);
        check(c_port_reset, port_reset == 8'h5A, $sformatf("PORT_RESET %h", port_reset));
        access(0, 12'h00C, 0, value);
        check(c_port_reset, value == 32'h0000_5A00, $sformatf("CELL_CONTROL %h", value));
        write(12'h00C, 32'h0);

        // LT_INJECT
        write(12'h01C, 32'h6);
        check(c_inject, inject_bits == 2'b10, "inject bits");
        access(0, 12'h01C, 0, value);
        check(c_inject, value == 32'h6, $sformatf("LT_INJECT %h while armed", value));
        @(negedge clk);
        link_write = 1;
        @(negedge clk);
        link_write = 0;
        access(0, 12'h01C, 0, value);
        check(c_inject, value == 32'h2, $sformatf("LT_INJECT %h after the link write", value));

        // UNMAPPED
        foreach (unmapped[i]) begin
            access(0, unmapped[i], 0, value);
            check(c_unmapped, value == 0, $sformatf("address %h reads %h", unmapped[i], value));
        end

        // FLUSH
        flush_pulses = 0;
        write(12'h00C, 32'h1);
        check(c_ready, !ready, "ready after the flush write");
        repeat (3) @(negedge clk);
        check(c_ready, !ready, "ready before init_done fell");
        init_done = 0;
        repeat (20) @(negedge clk);
        write(12'h00C, 32'h0000_FF00);
        check(c_not_ready, port_reset == 0, "write taken while initializing");
        init_done = 1;
        @(negedge clk);
        check(c_ready, ready, "not ready after initialization");
        check(c_flush, flush_pulses == 1, $sformatf("%0d flush pulses", flush_pulses));
        compare_counters("after flush");

        report();
    end

endmodule

`default_nettype wire
