// Testbench for the PPS discipline of time_base, with ref_clk off nominal and PPS from true time.
`timescale 1ns/1fs
`default_nettype none

module tb_pps;

    parameter integer PPM = 50;             // ref_clk offset from nominal
    parameter integer PERIOD_SHIFT = 9;     // PPS period of 1 s / 2^PERIOD_SHIFT

    localparam real    PERIOD = 1.0e9 / (1 << PERIOD_SHIFT);
    localparam real    STEP_THRESHOLD = 131072.0 / (1 << PERIOD_SHIFT);
    localparam integer NOMINAL = 32'h0800_0000;
    localparam integer TRIM_LIMIT = 65536;
    localparam real    IDEAL_TRIM = NOMINAL * (1.0 / (1.0 + PPM * 1.0e-6) - 1.0);
    localparam real    NS_PER_UNIT_PERIOD = PERIOD / 8.0 / 16777216.0;   // drift a period for one unit

    // CLOCK AND DUT
    reg  ref_clk = 1'b0;
    real ref_half;
    initial begin
        ref_half = 4.0 / (1.0 + PPM * 1.0e-6);
        forever #(ref_half) ref_clk = ~ref_clk;
    end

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

    time_base #(.PERIOD_SHIFT(PERIOD_SHIFT)) dut (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .pps_in(pps_in), .time_hold(time_hold),
        .time_toggle(time_toggle), .time_now(time_now), .lb_req(lb_req), .lb_we(lb_we),
        .lb_addr(lb_addr), .lb_wdata(lb_wdata), .lb_rdata(lb_rdata));

    // CHECK BOOKKEEPING
    localparam NCHECK = 16;
    localparam C_ERROR = 0, C_MONOTONIC = 1, C_RATE = 2, C_STEP = 3, C_NO_BACK_STEP = 4, C_LOCK = 5,
               C_LOCK_RULE = 6, C_SLEW = 7, C_MISSING = 8, C_EARLY = 9, C_RESET = 10,
               C_REACQUIRE = 11, C_DISABLE = 12, C_WRITE = 13, C_FIRST_ACCESS = 14, C_SINCE_EARLY = 15;
    integer runs [0:NCHECK-1];
    integer errors [0:NCHECK-1];
    string check_name [0:NCHECK-1];
    integer k;
    initial begin
        for (k = 0; k < NCHECK; k = k + 1) begin
            runs[k] = 0;
            errors[k] = 0;
        end
        check_name[C_ERROR] = "PPS_ERROR is the error at the pin within 4 ns";
        check_name[C_MONOTONIC] = "time never goes back, every cycle";
        check_name[C_RATE] = "rate within 488 ppm of nominal outside steps";
        check_name[C_STEP] = "step forward by the error, above the threshold only";
        check_name[C_NO_BACK_STEP] = "negative error never stepped";
        check_name[C_LOCK] = "locks with the trim at the ideal value";
        check_name[C_LOCK_RULE] = "lock after 4 tracking edges within 12 ns, lost on step or missing";
        check_name[C_SLEW] = "negative error slewed at the 488 ppm limit";
        check_name[C_MISSING] = "missing pulse flagged at 1.5 periods, trim held";
        check_name[C_EARLY] = "early pulse flagged, cleared on read and not used";
        check_name[C_SINCE_EARLY] = "since_early equals since_edge >= EARLY_CYCLES in every cycle";
        check_name[C_RESET] = "reference reset keeps time, resets the loop";
        check_name[C_REACQUIRE] = "loop locks again after a reference reset";
        check_name[C_DISABLE] = "disabled loop measures but does not steer";
        check_name[C_WRITE] = "TIME_INCREMENT write used, loop continues from it";
        check_name[C_FIRST_ACCESS] = "register read in first cycle after reset";
    end

    // The registered early compare must match the compare it replaces in every cycle
    always @(negedge ref_clk)
        if (!ref_rst)
            check(C_SINCE_EARLY, dut.since_early == (dut.since_edge >= dut.EARLY_CYCLES),
                  $sformatf("since_early %b at %0d", dut.since_early, dut.since_edge));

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

    function real ns_of(input [63:0] t);
        ns_of = t[63:32] * 1.0e9 + t[31:0];
    endfunction

    // TIME BASE HISTORY
    localparam HISTORY = 4096;
    real    edge_time [0:HISTORY-1];
    real    edge_value [0:HISTORY-1];
    integer edges = 0;

    function real tau(input real t);
        integer i;
        begin
            tau = -1.0;
            for (i = edges - 1; i >= 0 && i > edges - HISTORY; i = i - 1)
                if (edge_time[i % HISTORY] <= t) begin
                    tau = edge_value[i % HISTORY] + (t - edge_time[i % HISTORY]);
                    break;
                end
        end
    endfunction

    // EVERY CYCLE
    // Time never goes back, a jump above 9 ns is a step, and each 4,096 cycles without a step
    // advance within the trim limit of nominal.
    reg  [63:0] previous = 64'd0;
    reg         watching = 1'b0;
    integer     jumps = 0;
    real        last_jump = 0.0;
    real        window_advance = 0.0;
    integer     window_cycles = 0;
    bit         window_stepped = 1'b0;
    real        delta;

    always @(posedge ref_clk) begin
        #0.001;
        edge_time[edges % HISTORY] = $realtime - 0.001;
        edge_value[edges % HISTORY] = ns_of(time_now);
        edges = edges + 1;
        if (watching) begin
            delta = ns_of(time_now) - ns_of(previous);
            if (delta > 0.0 && time_now[31:0] < 32'd1_000_000_000)
                runs[C_MONOTONIC] = runs[C_MONOTONIC] + 1;
            else
                check(C_MONOTONIC, 1'b0, $sformatf("time %0d.%09d after %0d.%09d", time_now[63:32],
                                                   time_now[31:0], previous[63:32], previous[31:0]));
            if (delta > 9.0) begin
                jumps = jumps + 1;
                last_jump = delta;
                window_stepped = 1'b1;
            end
            window_advance = window_advance + delta;
            window_cycles = window_cycles + 1;
            if (window_cycles == 4096) begin
                if (!window_stepped)
                    check(C_RATE, window_advance >= 32768.0 - 16.0 - 2.0 && window_advance <= 32768.0 + 16.0 + 2.0,
                          $sformatf("%.0f ns in 4,096 cycles", window_advance));
                window_advance = 0.0;
                window_cycles = 0;
                window_stepped = 1'b0;
            end
        end
        previous = time_now;
    end

    // PPS SOURCE
    // Rising edges at whole periods of true time plus a phase, with pulses left out or added.
    real    pps_phase = 0.6 * PERIOD;     // the first edge finds the time base 40% of a period behind
    integer pps_index = 1;
    integer pps_suppress = 0;
    bit     pps_extra = 1'b0;
    real    pps_edge_time = 0.0;
    real    pps_last_time = 0.0;
    integer pps_edges = 0;
    real    extra_time = 0.0;
    event   pps_event;

    initial begin
        forever begin
            #(pps_index * PERIOD + pps_phase - $realtime);
            if (pps_suppress > 0)
                pps_suppress = pps_suppress - 1;
            else begin
                pps_in = 1'b1;
                pps_edge_time = $realtime;
                pps_edges = pps_edges + 1;
                -> pps_event;
            end
            #(PERIOD / 4.0);
            pps_in = 1'b0;
            if (pps_extra) begin
                #(PERIOD / 4.0);
                pps_extra = 1'b0;
                extra_time = $realtime;
                pps_in = 1'b1;
                #100.0;
                pps_in = 1'b0;
            end
            pps_index = pps_index + 1;
        end
    end

    // REGISTER ACCESS
    localparam [11:0] A_INCREMENT = 12'h018, A_CONTROL = 12'h01C, A_STATUS = 12'h020, A_ERROR = 12'h024;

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

    // LOOP MODEL
    // After each edge the testbench reads the registers, compares the error with the time base
    // at the pin, and keeps its own lock count and sticky bits from what it read.
    integer    model_good = 0;
    bit        model_tracking = 1'b0;
    integer    model_bounded = 0;
    bit        model_locked = 1'b0;
    bit        enabled = 1'b1;
    real       true_error;
    integer    read_error;
    reg [31:0] status, increment, data;
    integer    jumps_before;
    real       edge_at;

    function real nearest_error(input real value);
        real periods;
        begin
            periods = value / PERIOD;
            nearest_error = $rtoi(periods + 0.5) * PERIOD - value;
        end
    endfunction

    // Waits for the next edge, then reads PPS_ERROR, PPS_STATUS and TIME_INCREMENT once the loop is done
    task next_edge(input bit expect_step);
        begin
            jumps_before = jumps;
            @(pps_event);
            edge_at = pps_edge_time;
            repeat (2 + 2 * (1 << PERIOD_SHIFT) + 40) @(posedge ref_clk);
            true_error = nearest_error(tau(edge_at));
            bus(1'b0, A_ERROR, 0, data);
            read_error = $signed(data);
            bus(1'b0, A_STATUS, 0, status);
            bus(1'b0, A_INCREMENT, 0, increment);
            check(C_ERROR, read_error - true_error > -4.05 && read_error - true_error <= 4.05,
                  $sformatf("PPS_ERROR %0d, error at the pin %.2f", read_error, true_error));
            if (enabled && read_error > STEP_THRESHOLD) begin
                check(C_STEP, status[3] && jumps == jumps_before + 1 && last_jump - read_error >= 7.0
                              && last_jump - read_error <= 9.0,
                      $sformatf("error %0d: status %b, %0d jumps, last jump %.0f ns", read_error, status[3:0],
                                jumps - jumps_before, last_jump));
                model_good = 0;
                model_tracking = 1'b0;
                model_bounded = 0;
                model_locked = 1'b0;
            end else begin
                check(C_STEP, !status[3] && jumps == jumps_before,
                      $sformatf("error %0d: status %b after no step", read_error, status[3:0]));
                if (!enabled || (read_error <= -1000 || read_error >= 1000)) begin
                    model_good = 0;
                    model_tracking = 1'b0;
                    model_bounded = 0;
                    model_locked = 1'b0;
                end else begin
                    if (model_tracking && read_error >= -12 && read_error <= 12)
                        model_bounded = model_bounded + 1;
                    else
                        model_bounded = 0;
                    model_locked = model_bounded >= 4;
                    model_good = model_good + 1;
                    if (model_good >= 4)
                        model_tracking = 1'b1;
                end
            end
            check(C_STEP, expect_step == (jumps != jumps_before), $sformatf("step %0d expected %0d", jumps != jumps_before, expect_step));
            check(C_LOCK_RULE, status[0] == model_locked,
                  $sformatf("locked %b after %0d good edges, error %0d", status[0], model_good, read_error));
            check(C_MISSING, !status[1], "missing flag set after an edge");
        end
    endtask

    // Whole periods from the last edge until the lock bit is set
    task wait_lock(input integer limit, output integer periods);
        begin
            periods = 0;
            while (!status[0] && periods < limit) begin
                next_edge(1'b0);
                periods = periods + 1;
            end
        end
    endtask

    real    slope, error_before, missing_at, last_edge;
    real    slope_min = 1.0, slope_max = 0.0, locked_error = 0.0;
    integer periods, frequency_units, i, written;
    bit     stayed;

    initial begin
        if ($test$plusargs("trace")) begin
            $dumpfile("tb_pps.vcd");
            $dumpvars(0, tb_pps);
        end

        #1;
        dut.seconds = 32'd3;
        dut.nanoseconds = 32'd0;
        repeat (4) @(negedge ref_clk);
        ref_rst = 1'b0;
        watching = 1'b1;

        // Acquisition: a step at the first edge, then lock with the trim at the ideal value
        $display("%.1f ns: acquisition at %0d ppm", $realtime, PPM);
        next_edge(1'b1);
        wait_lock(60, periods);
        $display("%.1f ns: locked %0d periods after the step, increment %h", $realtime, periods, increment);
        check(C_LOCK, status[0] && periods <= 30, $sformatf("not locked after %0d periods", periods));
        for (i = 0; i < 12; i = i + 1) begin
            next_edge(1'b0);
            check(C_LOCK, status[0] && read_error >= -24 && read_error <= 24,
                  $sformatf("locked run: error %0d, status %b", read_error, status[3:0]));
            if (read_error > locked_error) locked_error = read_error;
            if (-read_error > locked_error) locked_error = -read_error;
        end
        frequency_units = dut.frequency >>> 8;
        $display("frequency term %0d units, ideal %.1f, largest error locked %.0f ns", frequency_units, IDEAL_TRIM,
                 locked_error);
        check(C_LOCK, frequency_units - IDEAL_TRIM >= -100.0 && frequency_units - IDEAL_TRIM <= 100.0,
              $sformatf("frequency term %0d units, ideal %.1f", frequency_units, IDEAL_TRIM));

        // Forward step: the pulse comes twice the threshold before the time base reaches the boundary
        $display("%.1f ns: forward step", $realtime);
        pps_phase = pps_phase - 2.0 * STEP_THRESHOLD;
        next_edge(1'b1);
        check(C_STEP, !status[0], "still locked after a step");
        wait_lock(40, periods);
        check(C_LOCK, status[0], "no lock after the step");

        // Time ahead: slewed at the lower trim limit, never stepped back
        $display("%.1f ns: time ahead, slew", $realtime);
        pps_phase = pps_phase + 24.0 * STEP_THRESHOLD;
        next_edge(1'b0);
        check(C_NO_BACK_STEP, read_error < -20.0 * STEP_THRESHOLD && !status[3],
              $sformatf("error %0d, status %b", read_error, status[3:0]));
        error_before = read_error;
        i = 0;
        while (read_error < -1000 && i < 60) begin
            check(C_SLEW, increment == NOMINAL - TRIM_LIMIT || read_error > -3000,
                  $sformatf("increment %h at error %0d", increment, read_error));
            next_edge(1'b0);
            check(C_NO_BACK_STEP, !status[3], "step on a negative error");
            if (read_error < -3000) begin
                slope = (read_error - error_before) / PERIOD;
                check(C_SLEW, slope >= 437.0e-6 - 5.0e-6 && slope <= 539.0e-6 + 5.0e-6,
                      $sformatf("slewed %.1f ppm", slope * 1.0e6));
                if (slope < slope_min) slope_min = slope;
                if (slope > slope_max) slope_max = slope;
            end
            error_before = read_error;
            i = i + 1;
        end
        check(C_SLEW, read_error >= -1000 && i >= 4, $sformatf("error %0d after %0d periods", read_error, i));
        $display("slew: %.1f to %.1f ppm, %0d periods to 1,000 ns", slope_min * 1.0e6, slope_max * 1.0e6, i);
        wait_lock(40, periods);
        check(C_LOCK, status[0], "no lock after the slew");

        // Missing pulses: three periods without an edge
        $display("%.1f ns: three pulses missing", $realtime);
        last_edge = pps_edge_time;
        pps_suppress = 3;
        missing_at = 0.0;
        stayed = 1'b1;
        while ($realtime < last_edge + 3.5 * PERIOD) begin
            @(negedge ref_clk);
            if (dut.missing && missing_at == 0.0) begin
                missing_at = $realtime;
                bus(1'b0, A_STATUS, 0, status);
                check(C_MISSING, status[1] && !status[0], $sformatf("status %b when missing", status[3:0]));
                model_good = 0;
                model_tracking = 1'b0;
                model_bounded = 0;
                model_locked = 1'b0;
            end
            if (dut.increment != increment)
                stayed = 1'b0;
        end
        check(C_MISSING, missing_at - last_edge >= 1.499 * PERIOD && missing_at - last_edge <= 1.501 * PERIOD,
              $sformatf("missing flagged %.3f periods after the last edge", (missing_at - last_edge) / PERIOD));
        check(C_MISSING, stayed, "increment changed without an edge");
        $display("missing flagged %.4f periods after the last edge", (missing_at - last_edge) / PERIOD);
        next_edge(1'b0);
        check(C_MISSING, !status[1], "missing flag not cleared by the edge");
        wait_lock(40, periods);
        check(C_LOCK, status[0], "no lock after missing pulses");

        // Extra pulse half a period after an edge
        $display("%.1f ns: early pulse", $realtime);
        pps_extra = 1'b1;
        wait (extra_time != 0.0);
        repeat (2 * (1 << PERIOD_SHIFT) + 40) @(posedge ref_clk);
        written = read_error;
        bus(1'b0, A_STATUS, 0, status);
        bus(1'b0, A_ERROR, 0, data);
        check(C_EARLY, status[2] && status[0] && $signed(data) == written,
              $sformatf("status %b, error %0d was %0d", status[3:0], $signed(data), written));
        bus(1'b0, A_INCREMENT, 0, data);
        check(C_EARLY, data == increment, "increment changed by an early pulse");
        bus(1'b0, A_STATUS, 0, status);
        check(C_EARLY, !status[2], "early flag not cleared on read");
        next_edge(1'b0);
        check(C_EARLY, status[0] && !status[2], "edge after the early pulse not used");

        // Reference reset while PPS runs, with a read in its first cycle
        $display("%.1f ns: reference reset", $realtime);
        repeat (20000) @(negedge ref_clk);
        ref_rst = 1'b1;
        repeat (5) @(negedge ref_clk);
        ref_rst = 1'b0;
        lb_req = 1'b1;
        lb_we = 1'b0;
        lb_addr = A_STATUS;
        @(negedge ref_clk);
        lb_req = 1'b0;
        @(negedge ref_clk);
        status = lb_rdata;
        check(C_FIRST_ACCESS, status == 0, $sformatf("status %h after reset", status));
        bus(1'b0, A_INCREMENT, 0, data);
        check(C_RESET, data == NOMINAL, $sformatf("increment %h after reset", data));
        bus(1'b0, A_CONTROL, 0, data);
        check(C_RESET, data == 1, "discipline not enabled after reset");
        bus(1'b0, A_ERROR, 0, data);
        check(C_RESET, data == 0, "error not cleared by reset");
        check(C_RESET, dut.frequency == 0, "frequency term survived the reset");
        model_good = 0;
        model_tracking = 1'b0;
        model_bounded = 0;
        model_locked = 1'b0;
        next_edge(1'b0);
        check(C_REACQUIRE, read_error > -4.0 * STEP_THRESHOLD && read_error < STEP_THRESHOLD, "time disturbed by the reset");
        wait_lock(40, periods);
        check(C_REACQUIRE, status[0], $sformatf("no lock %0d periods after the reset", periods));
        $display("locked %0d periods after the first edge after the reset", periods);

        // Discipline disabled: errors measured, no trim and no step
        $display("%.1f ns: discipline disabled", $realtime);
        bus(1'b1, A_CONTROL, 0, data);
        enabled = 1'b0;
        model_good = 0;
        model_tracking = 1'b0;
        model_bounded = 0;
        model_locked = 1'b0;
        bus(1'b0, A_INCREMENT, 0, increment);
        written = increment;
        pps_phase = pps_phase - 4.0 * STEP_THRESHOLD;
        for (i = 0; i < 3; i = i + 1) begin
            next_edge(1'b0);
            check(C_DISABLE, increment == written && !status[0] && read_error > 3.0 * STEP_THRESHOLD,
                  $sformatf("increment %h was %h, status %b, error %0d", increment, written, status[3:0], read_error));
        end
        bus(1'b1, A_CONTROL, 1, data);
        enabled = 1'b1;
        next_edge(1'b1);
        check(C_DISABLE, status[3], "no step once enabled again");
        wait_lock(40, periods);
        check(C_LOCK, status[0], "no lock after enabling");

        // TIME_INCREMENT write: read back at once, and the next edge trims from it
        $display("%.1f ns: TIME_INCREMENT write", $realtime);
        repeat (1000) @(negedge ref_clk);
        written = increment + 1000;
        bus(1'b1, A_INCREMENT, written, data);
        bus(1'b0, A_INCREMENT, 0, data);
        check(C_WRITE, data == written, $sformatf("read %h after writing %h", data, written));
        next_edge(1'b0);
        check(C_WRITE, increment == written + 36 * read_error,
              $sformatf("increment %h after writing %h, error %0d", increment, written, read_error));
        for (i = 0; i < 30 && !(status[0] && read_error >= -24 && read_error <= 24); i = i + 1)
            next_edge(1'b0);
        check(C_WRITE, status[0] && read_error >= -24 && read_error <= 24,
              $sformatf("error %0d %0d periods after the write", read_error, i));

        report;
    end

    task report;
        integer passed, failed;
        begin
            passed = 0;
            failed = 0;
            $display("PPM %0d, period %.0f ns: %0d edges, %0d steps, time %0d.%09d", PPM, PERIOD, pps_edges,
                     jumps, time_now[63:32], time_now[31:0]);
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
                $fatal(1, "pps checks failed");
            $finish;
        end
    endtask

endmodule

`default_nettype wire
