// Testbench for time_base: rate, wrap, copy source, register reads, a reference reset and the PPS figures.
`timescale 1ns/1ps
`default_nettype none

module tb_time_base;

    reg ref_clk = 1'b0;
    always #4 ref_clk = ~ref_clk;

    reg         ref_rst = 1'b1;
    reg         pps_in = 1'b0;
    reg         lb_req = 1'b0;
    reg         lb_we = 1'b0;
    reg  [11:0] lb_addr = 12'd0;
    reg  [31:0] lb_wdata = 32'd0;
    wire [31:0] lb_rdata;
    wire [63:0] time_hold;
    wire        time_toggle;
    wire [63:0] time_now;

    time_base dut (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .time_hold(time_hold), .time_toggle(time_toggle),
        .time_now(time_now), .pps_in(pps_in), .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata),
        .lb_rdata(lb_rdata));

    localparam NCHECK = 11;
    localparam C_RATE = 0, C_WRAP = 1, C_HOLD = 2, C_TOGGLE = 3, C_RESET = 4, C_LATCH = 5,
               C_INCREMENT = 6, C_FIRST_ACCESS = 7, C_PPS_MISSING = 8, C_PPS_EARLY = 9, C_PPS_STEP = 10;
    integer runs [0:NCHECK-1];
    integer errors [0:NCHECK-1];
    string check_name [0:NCHECK-1];
    integer k;
    initial begin
        for (k = 0; k < NCHECK; k = k + 1) begin
            runs[k] = 0;
            errors[k] = 0;
        end
        check_name[C_RATE] = "8 ns a cycle at the nominal increment";
        check_name[C_WRAP] = "nanoseconds wrap into seconds";
        check_name[C_HOLD] = "time_hold is time plus 128 ns at the flip";
        check_name[C_TOGGLE] = "toggle every 16 cycles, hold steady between";
        check_name[C_RESET] = "reference reset leaves the time running";
        check_name[C_LATCH] = "TIME_SEC read latches TIME_NS";
        check_name[C_INCREMENT] = "fractional increment accumulates exactly";
        check_name[C_FIRST_ACCESS] = "read in first cycle after reset";
        check_name[C_PPS_MISSING] = "PPS missing after 187,500,000 cycles";
        check_name[C_PPS_EARLY] = "PPS edge before 124,877,930 cycles not used";
        check_name[C_PPS_STEP] = "PPS error above 131,072 ns stepped, below trimmed";
    end

    task check(input integer id, input bit ok, input string what);
        begin
            runs[id] = runs[id] + 1;
            if (!ok) begin
                errors[id] = errors[id] + 1;
                if (errors[id] <= 5)
                    $display("ERROR at %.1f ns: %0s: %0s", $realtime, check_name[id], what);
            end
        end
    endtask

    function [63:0] total_ns(input [63:0] t);
        total_ns = t[63:32] * 64'd1_000_000_000 + t[31:0];
    endfunction

    // Every cycle against the previous one, with the expected step
    reg  [63:0] previous = 0;
    reg  [63:0] expected_step = 8;
    reg         watching = 1'b0;
    reg         previous_toggle = 1'b0;
    integer     since_flip = 0;
    reg  [63:0] hold_seen;
    reg         flipped = 1'b0;

    always @(posedge ref_clk) begin
        #0.1;
        if (watching) begin
            if (expected_step != 0)
                check(C_RATE, total_ns(time_now) - total_ns(previous) == expected_step,
                      $sformatf("step %0d", total_ns(time_now) - total_ns(previous)));
            check(C_WRAP, time_now[31:0] < 32'd1_000_000_000, "nanoseconds above a second");
        end
        if (time_toggle != previous_toggle) begin
            if (flipped)
                check(C_TOGGLE, since_flip == 16, $sformatf("flip after %0d cycles", since_flip));
            if (watching)
                check(C_HOLD, total_ns(time_hold) == total_ns(previous) + 128
                              && time_hold[31:0] < 32'd1_000_000_000, "hold value");
            since_flip = 1;
            hold_seen = time_hold;
            flipped = 1'b1;
        end else if (flipped) begin
            since_flip = since_flip + 1;
            check(C_TOGGLE, time_hold == hold_seen, "hold changed without a flip");
        end
        previous = time_now;
        previous_toggle = time_toggle;
    end

    task bus(input bit we, input [11:0] addr, input [31:0] wdata, output [31:0] rdata);
        begin
            @(negedge ref_clk);
            lb_req = 1'b1;
            lb_we = we;
            lb_addr = addr;
            lb_wdata = wdata;
            @(negedge ref_clk);
            lb_req = 1'b0;
            @(negedge ref_clk);
            rdata = lb_rdata;
        end
    endtask

    reg [31:0] data, seconds_read, ns_read;
    reg [63:0] at_read, start_time;
    integer cycles;

    // PPS edge with the time set so that the error is exactly the given value. The time is set half
    // a cycle before the pin rises and sampled two edges later, 16 ns on, less the 12 ns latency.
    task pps_pulse(input integer error);
        begin
            @(negedge ref_clk);
            if (error != 0)
                dut.nanoseconds = 32'd1_000_000_000 - error - 4;
            #1;
            pps_in = 1'b1;
            repeat (1000) @(negedge ref_clk);
            pps_in = 1'b0;
            repeat (10) @(negedge ref_clk);
        end
    endtask

    initial begin
        repeat (3) @(negedge ref_clk);
        ref_rst = 1'b0;
        repeat (20) @(negedge ref_clk);
        watching = 1'b1;
        repeat (100) @(negedge ref_clk);

        // Wrap into the next second at every phase of the flip, so time_hold wraps too
        for (k = 0; k < 16; k = k + 1) begin
            watching = 1'b0;
            dut.nanoseconds = 32'd999_999_800 + 8 * k;
            dut.seconds = 32'd40 + k;
            @(negedge ref_clk);
            watching = 1'b1;
            repeat (60) @(negedge ref_clk);
            check(C_WRAP, time_now[63:32] == 32'd41 + k, "second not carried");
        end

        // Latch on TIME_SEC
        @(negedge ref_clk);
        lb_req = 1'b1;
        lb_we = 1'b0;
        lb_addr = 12'h010;
        @(negedge ref_clk);
        lb_req = 1'b0;
        at_read = time_now;
        @(negedge ref_clk);
        seconds_read = lb_rdata;
        repeat (37) @(negedge ref_clk);
        bus(1'b0, 12'h014, 0, ns_read);
        check(C_LATCH, seconds_read == at_read[63:32] && ns_read == at_read[31:0],
              $sformatf("read %0d.%09d, time was %0d.%09d", seconds_read, ns_read, at_read[63:32], at_read[31:0]));

        // Reference reset in mid-run, then a read in the first cycle after it
        @(negedge ref_clk);
        start_time = time_now;
        ref_rst = 1'b1;
        repeat (5) @(negedge ref_clk);
        check(C_RESET, total_ns(time_now) == total_ns(start_time) + 5 * 8, "time disturbed by reset");
        ref_rst = 1'b0;
        @(negedge ref_clk);
        lb_req = 1'b1;
        lb_we = 1'b0;
        lb_addr = 12'h018;
        @(negedge ref_clk);
        lb_req = 1'b0;
        @(negedge ref_clk);
        check(C_FIRST_ACCESS, lb_rdata == 32'h0800_0000, "increment after reset");
        check(C_RESET, total_ns(time_now) == total_ns(start_time) + 8 * 8, "time disturbed after reset");

        // 8 ns plus 2^-12 ns a cycle gains exactly 1 ns every 4,096 cycles
        bus(1'b1, 12'h018, 32'h0800_1000, data);
        expected_step = 0;
        @(negedge ref_clk);
        start_time = time_now;
        repeat (3 * 4096) @(negedge ref_clk);
        check(C_INCREMENT, total_ns(time_now) == total_ns(start_time) + 3 * 4096 * 8 + 3,
              $sformatf("advanced %0d", total_ns(time_now) - total_ns(start_time)));
        bus(1'b0, 12'h018, 0, data);
        check(C_INCREMENT, data == 32'h0800_1000, "increment read back");
        ref_rst = 1'b1;
        @(negedge ref_clk);
        ref_rst = 1'b0;
        bus(1'b0, 12'h018, 0, data);
        check(C_INCREMENT, data == 32'h0800_0000, "increment not nominal after reset");
        repeat (4) @(negedge ref_clk);
        expected_step = 8;
        repeat (200) @(negedge ref_clk);

        // PPS figures at the real second, with the cycle counter moved close to each limit
        expected_step = 0;
        check(C_PPS_MISSING, !dut.missing, "missing before any count");
        dut.since_edge = 28'd187_499_980;
        cycles = 0;
        while (!dut.missing && cycles < 100) begin
            @(negedge ref_clk);
            cycles = cycles + 1;
        end
        check(C_PPS_MISSING, cycles == 20, $sformatf("missing %0d cycles after 187,499,980", cycles));

        pps_pulse(131_072 + 100);
        bus(1'b0, 12'h024, 0, data);
        check(C_PPS_STEP, data == 131_172, $sformatf("PPS_ERROR %0d, 131,172 expected", $signed(data)));
        bus(1'b0, 12'h020, 0, data);
        check(C_PPS_STEP, data[3:1] == 3'b100, $sformatf("status %b after a step of 131,172 ns", data[3:0]));
        check(C_PPS_MISSING, !dut.missing, "missing not cleared by an edge");

        dut.since_edge = 28'd124_877_920;
        pps_pulse(0);
        bus(1'b0, 12'h020, 0, data);
        check(C_PPS_EARLY, data[2] && dut.since_edge > 28'd124_877_920, $sformatf("status %b, edge at 124,877,920 + 3", data[3:0]));

        dut.since_edge = 28'd124_877_930;
        pps_pulse(131_072 - 100);
        bus(1'b0, 12'h020, 0, data);
        check(C_PPS_EARLY, data[2] == 1'b0, $sformatf("status %b, edge at 124,877,930 + 3", data[3:0]));
        check(C_PPS_STEP, data[3] == 1'b0, $sformatf("status %b after an error of 130,972 ns", data[3:0]));
        bus(1'b0, 12'h024, 0, data);
        check(C_PPS_STEP, data == 130_972, $sformatf("PPS_ERROR %0d, 130,972 expected", $signed(data)));
        bus(1'b0, 12'h018, 0, data);
        check(C_PPS_STEP, data > 32'h0800_0000 && data < 32'h0801_0000, $sformatf("increment %h", data));

        report;
    end

    task report;
        integer passed, failed;
        begin
            passed = 0;
            failed = 0;
            for (k = 0; k < NCHECK; k = k + 1) begin
                if (runs[k] == 0 || errors[k] != 0) begin
                    failed = failed + 1;
                    $display("FAIL %0s: %0d errors in %0d checks", check_name[k], errors[k], runs[k]);
                end else begin
                    passed = passed + 1;
                    $display("pass %0s: %0d checks", check_name[k], runs[k]);
                end
            end
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "time_base checks failed");
            $finish;
        end
    endtask

endmodule

`default_nettype wire
