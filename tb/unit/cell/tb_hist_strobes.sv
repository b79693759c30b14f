// Testbench for the histogram strobes of the cell registers and the continuity of COUNTER_CONTROL [8].
`timescale 1ns/1ps
`default_nettype none

module tb_hist_strobes;

    `include "checks.svh"

    parameter SEED = 3;

    localparam READ_LATENCY = 3;
    localparam STAGES_IN = 2;           // cell_core: hist_send and hist_stage
    localparam STAGES_BACK = 2;         // hist_stage_busy and hist_back_busy
    localparam [11:0] A_COUNTER_CONTROL = 12'h024, A_LOAD_LOW = 12'h028, A_LOAD_HIGH = 12'h02C;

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
    wire         flush;
    wire         ready;
    wire [7:0]   port_reset;
    wire [1:0]   inject_bits;
    wire         inject_arm;
    wire         counter_snapshot;
    wire         hist_freeze;
    wire         hist_rewrite;
    wire [34:0]  hist_rewrite_value;
    wire         hist_busy;

    cell_regs #(.HIST_RETURN(STAGES_IN + STAGES_BACK)) dut (
        .clk(clk), .rst(rst),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata), .lb_rdata(lb_rdata),
        .init_done(init_done), .free_count(12'd2048), .port_down(8'd0),
        .flush(flush), .ready(ready), .port_reset(port_reset),
        .lt_inject_bits(inject_bits), .lt_inject_arm(inject_arm), .link_write(1'b0),
        .event_valid(8'd0), .event_code(24'd0), .event_length(112'd0), .event_skipped(48'd0),
        .flush_frame(8'd0), .flush_queued(80'd0), .flush_released(24'd0), .flush_waiting(8'd0),
        .lt_corrected(1'b0), .lt_uncorrectable(1'b0), .parity_error(1'b0),
        .counter_snapshot(counter_snapshot),
        .hist_freeze(hist_freeze), .hist_rewrite(hist_rewrite),
        .hist_rewrite_value(hist_rewrite_value), .hist_busy(hist_busy));

    // CHECKS
    int c_cycle, c_kind, c_value, c_ignored, c_continuous, c_read, c_falls;
    initial begin
        c_cycle = check_add("strobes in cycle W + 1 with counter_snapshot");
        c_kind = check_add("freeze for [0], rewrite for [1] or [2]");
        c_value = check_add("rewrite value zero for [2], the load value otherwise");
        c_ignored = check_add("write while [8] is set gives no strobe");
        c_continuous = check_add("[8] set from W + 1 until the unit's busy has come back and fallen");
        c_read = check_add("[8] read over the bus follows the busy level");
        c_falls = check_add("[8] falls once the unit and the copy are done");
    end

    // UNIT MODEL
    // The strobe passes STAGES_IN registers, the unit is busy from the cycle after it for
    // unit_cycles, and its busy passes STAGES_BACK registers on the way back.
    int   unit_cycles = 300;
    reg   [STAGES_IN-1:0]   strobe_line = 0;
    reg   [STAGES_BACK-1:0] busy_line = 0;
    int   unit_left = 0;
    reg   unit_busy = 0;

    always @(posedge clk) begin
        if (rst) begin
            strobe_line <= 0;
            busy_line <= 0;
            unit_left = 0;
            unit_busy <= 0;
        end else begin
            strobe_line <= {strobe_line[STAGES_IN-2:0], hist_freeze | hist_rewrite};
            if (strobe_line[STAGES_IN-1] && unit_left == 0)
                unit_left = unit_cycles;
            unit_busy <= unit_left != 0;
            if (unit_left != 0)
                unit_left--;
            busy_line <= {busy_line[STAGES_BACK-2:0], unit_busy};
        end
    end
    assign hist_busy = busy_line[STAGES_BACK-1];

    // CYCLE MONITOR
    longint unsigned cycle = 0;
    longint unsigned written = 0;       // lb_req cycle of the latest write taken
    bit              expect_strobe = 0;
    bit [2:0]        expect_bits = 0;
    logic [34:0]     expect_value = 0;
    bit              tracking = 0;
    bit              seen_return = 0;
    longint unsigned fell_at = 0;

    bit              pending_take = 0;
    bit [2:0]        pending_bits = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            if (lb_req && lb_we && lb_addr == A_COUNTER_CONTROL && pending_take) begin
                written = cycle;
                expect_strobe = 1;
                expect_bits = pending_bits;
                tracking = 1;
                seen_return = 0;
                fell_at = 0;
                pending_take = 0;
            end
            if (expect_strobe && cycle == written + 1) begin
                check(c_cycle, (hist_freeze | hist_rewrite) && counter_snapshot == expect_bits[0],
                      $sformatf("bits %b: freeze %b rewrite %b snapshot %b in W + 1", expect_bits,
                                hist_freeze, hist_rewrite, counter_snapshot));
                check(c_kind, hist_freeze == expect_bits[0] && hist_rewrite == |expect_bits[2:1],
                      $sformatf("bits %b: freeze %b rewrite %b", expect_bits, hist_freeze, hist_rewrite));
                if (expect_bits[2:1] != 0)
                    check(c_value, hist_rewrite_value == expect_value,
                          $sformatf("bits %b: value %h, expected %h", expect_bits, hist_rewrite_value,
                                    expect_value));
                expect_strobe = 0;
            end else if (hist_freeze | hist_rewrite) begin
                check(c_ignored, 0, $sformatf("strobe in cycle %0d, write taken in %0d", cycle, written));
            end

            // [8] must hold from W + 1 until the returned busy has fallen
            if (tracking && cycle > written) begin
                if (hist_busy)
                    seen_return = 1;
                if (!seen_return || hist_busy)
                    check(c_continuous, dut.control_busy,
                          $sformatf("[8] low in cycle W + %0d", cycle - written));
                else if (!dut.control_busy && fell_at == 0)
                    fell_at = cycle;
            end
        end
    end

    // BUS ACCESS
    task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] value, output longint unsigned at);
        @(negedge clk);
        lb_req = 1;
        lb_we = we;
        lb_addr = addr;
        lb_wdata = data;
        at = cycle;
        @(negedge clk);
        lb_req = 0;
        repeat (READ_LATENCY - 1) @(negedge clk);
        value = lb_rdata;
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        longint unsigned at;
        access(1, addr, data, unused, at);
    endtask

    // A control write, and whether it should be taken
    task automatic control(input bit [2:0] bits, input bit taken);
        logic [31:0] unused;
        longint unsigned at;
        bit idle;
        idle = !dut.control_busy;
        if (taken) begin
            pending_take = 1;
            pending_bits = bits;
            expect_value = bits[2] ? 35'd0 : {dut.load_high[2:0], dut.load_low};
        end
        access(1, A_COUNTER_CONTROL, {29'd0, bits}, unused, at);
        if (taken)
            check(c_ignored, idle, "write expected to be taken while [8] is set");
    endtask

    // Polls [8] until it reads 0, the first poll `phase` cycles late
    task automatic wait_idle(input int phase);
        logic [31:0] value;
        longint unsigned at;
        int polls;
        repeat (phase) @(negedge clk);
        value = 32'h100;
        for (polls = 0; polls < 2000 && value[8]; polls++) begin
            access(0, A_COUNTER_CONTROL, 0, value, at);
            check(c_read, value[8] == (at > written && (!seen_return || hist_busy || dut.counter_busy
                                                        || fell_at == 0 || at < fell_at)),
                  $sformatf("[8] read %b in cycle W + %0d", value[8], at - written));
        end
        check(c_falls, !value[8] && fell_at != 0, $sformatf("[8] still set after %0d polls", polls));
        tracking = 0;
    endtask

    initial begin
        void'($urandom(SEED));
        repeat (4) @(negedge clk);
        rst = 0;
        repeat (100) @(negedge clk);
        init_done = 1;
        repeat (4) @(negedge clk);

        // EVERY BIT PATTERN, SHORT AND LONG UNIT BUSY, POLLS IN EVERY PHASE
        for (int round = 0; round < 56; round++) begin
            bit [2:0] bits;
            bits = 3'(1 + round % 7);
            unit_cycles = (round / 7) % 2 == 0 ? 5 : 260 + $urandom_range(3000);
            write(A_LOAD_LOW, $urandom());
            write(A_LOAD_HIGH, $urandom());
            control(bits, 1);
            // a second write soon after is ignored
            if (round % 3 == 0)
                control(3'b111, 0);
            wait_idle(round % 4);
            repeat ($urandom_range(20)) @(negedge clk);
        end
        report();
    end

endmodule

`default_nettype wire
