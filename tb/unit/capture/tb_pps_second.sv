// Testbench for PPS edges at and between whole seconds, with ref_clk at nominal.
`timescale 1ns/1fs
`default_nettype none

module tb_pps_second;

    parameter integer PERIOD_SHIFT = 0;     // PPS period of 1 s / 2^PERIOD_SHIFT

    localparam real    PERIOD = 1.0e9 / (1 << PERIOD_SHIFT);
    localparam integer PERIODS = 1 << PERIOD_SHIFT;   // periods in a second
    localparam integer NOMINAL = 32'h0800_0000;

    // CLOCK AND DUT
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

    time_base #(.PERIOD_SHIFT(PERIOD_SHIFT)) dut (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .pps_in(pps_in), .time_hold(time_hold),
        .time_toggle(time_toggle), .time_now(time_now), .lb_req(lb_req), .lb_we(lb_we),
        .lb_addr(lb_addr), .lb_wdata(lb_wdata), .lb_rdata(lb_rdata));

    // CHECK BOOKKEEPING
    localparam NCHECK = 5;
    localparam C_ERROR = 0, C_STEP = 1, C_TRIM = 2, C_LOCK = 3, C_PLACE = 4;
    integer runs [0:NCHECK-1];
    integer errors [0:NCHECK-1];
    string check_name [0:NCHECK-1];
    integer k;
    initial begin
        for (k = 0; k < NCHECK; k = k + 1) begin
            runs[k] = 0;
            errors[k] = 0;
        end
        check_name[C_ERROR] = "PPS_ERROR within its bound of the error at the pin";
        check_name[C_STEP] = "no step for an error below the threshold";
        check_name[C_TRIM] = "first edge trimmed by the proportional term alone";
        check_name[C_LOCK] = "locked run at 0 ppm stays locked";
        check_name[C_PLACE] = "pulse placed at the intended error";
    end

    task check(input integer id, input bit ok, input string what);
        begin
            runs[id] = runs[id] + 1;
            if (!ok) begin
                errors[id] = errors[id] + 1;
                if (errors[id] <= 8)
                    $display("ERROR at %.1f ns: %0s: %0s", $realtime, check_name[id], what);
            end
        end
    endtask

    function real ns_of(input [63:0] t);
        ns_of = t[63:32] * 1.0e9 + t[31:0];
    endfunction

    // TIME BASE HISTORY
    // The time of every rising edge, so that the time at the pin can be found between two edges
    localparam HISTORY = 64;
    real    edge_time [0:HISTORY-1];
    real    edge_value [0:HISTORY-1];
    integer edges = 0;

    always @(posedge ref_clk) begin
        #0.001;
        edge_time[edges % HISTORY] = $realtime - 0.001;
        edge_value[edges % HISTORY] = ns_of(time_now);
        edges = edges + 1;
    end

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

    // Nearest period boundary less the time
    function real nearest_error(input real value);
        real periods;
        begin
            periods = value / PERIOD;
            nearest_error = $floor(periods + 0.5) * PERIOD - value;
        end
    endfunction

    // REGISTER ACCESS
    localparam [11:0] A_INCREMENT = 12'h018, A_STATUS = 12'h020, A_ERROR = 12'h024;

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

    // PPS PULSES
    // The time base is set at a falling edge, so it reads the set value plus 4 ns at that moment
    // and runs at 8 ns a cycle until the loop trims it. A pulse time is given as the time base
    // reading that it should find, which is then the true time of the pulse.
    real    set_at;
    real    set_value;
    real    pulse_at;
    integer read_error;
    real    pin_error;
    reg [31:0] status, increment, data;

    task set_time(input real value);
        begin
            @(negedge ref_clk);
            dut.seconds = $rtoi($floor(value / 1.0e9));
            dut.nanoseconds = $rtoi(value - $floor(value / 1.0e9) * 1.0e9);
            dut.fraction = 24'd0;
            set_at = $realtime;
            set_value = value + 4.0;
        end
    endtask

    task reference_reset;
        begin
            @(negedge ref_clk);
            ref_rst = 1'b1;
            repeat (3) @(negedge ref_clk);
            ref_rst = 1'b0;
            repeat (3) @(negedge ref_clk);
        end
    endtask

    // A pulse at the given true time, then the registers once the loop has worked it
    task pulse(input real at_value);
        begin
            pulse_at = set_at + (at_value - set_value);
            #(pulse_at - $realtime);
            pps_in = 1'b1;
            #1.0;
            pin_error = nearest_error(tau(pulse_at));
            repeat (2 + 2 * PERIODS + 40) @(posedge ref_clk);
            #1.0;
            pps_in = 1'b0;
            bus(1'b0, A_ERROR, 0, data);
            read_error = $signed(data);
            bus(1'b0, A_STATUS, 0, status);
            bus(1'b0, A_INCREMENT, 0, increment);
        end
    endtask

    // The error at a boundary a whole number of ns from the second is exact. Elsewhere the boundary
    // falls on a half ns and PPS_ERROR, rounded down, can read up to 0.5 ns lower.
    function bit error_close(input real boundary, input integer read, input real pin);
        real low;
        begin
            low = boundary == $floor(boundary) ? -4.0 : -4.5;
            error_close = read - pin >= low - 0.001 && read - pin <= 4.001;
        end
    endfunction

    // SINGLE EDGES
    // Each edge follows a reference reset, so it is used without the early check and trims by
    // the proportional term alone. The time is set 1,000 ns before boundary k of a second.
    task single_edge(input integer boundary_index, input real error);
        real    boundary;
        integer trim;
        begin
            boundary = boundary_index * PERIOD;
            reference_reset;
            set_time(6.0e9 + $floor(boundary) - 1000.0);
            pulse(6.0e9 + boundary - error);
            check(C_PLACE, pin_error - error > -0.001 && pin_error - error < 0.001,
                  $sformatf("error at the pin %.3f, %.3f intended", pin_error, error));
            check(C_ERROR, error_close(boundary, read_error, pin_error),
                  $sformatf("boundary %0d: PPS_ERROR %0d, error at the pin %.3f", boundary_index, read_error,
                            pin_error));
            check(C_STEP, !status[3], $sformatf("boundary %0d: status %b at an error of %.3f ns", boundary_index,
                                                status[3:0], pin_error));
            trim = (read_error <<< PERIOD_SHIFT) >>> 4;
            check(C_TRIM, increment == NOMINAL + trim,
                  $sformatf("boundary %0d: increment %h at PPS_ERROR %0d", boundary_index, increment, read_error));
        end
    endtask

    // LOCKED RUN
    // A pulse every period of true time from boundary first on, each judged against the pin
    task locked_run(input integer first, input integer count);
        integer i, locked_edges;
        real    boundary, worst;
        begin
            reference_reset;
            set_time(6.0e9 + $floor(first * PERIOD) - 1000.0);
            locked_edges = 0;
            worst = 0.0;
            for (i = 0; i < count; i = i + 1) begin
                boundary = (first + i) * PERIOD;
                pulse(6.0e9 + boundary);
                check(C_ERROR, error_close(boundary, read_error, pin_error),
                      $sformatf("edge %0d at boundary %0d: PPS_ERROR %0d, error at the pin %.3f", i, first + i,
                                read_error, pin_error));
                check(C_STEP, !status[3], $sformatf("edge %0d: status %b", i, status[3:0]));
                $display("edge %2d at boundary %0d: PPS_ERROR %0d, error at the pin %.3f, status %b", i, first + i,
                         read_error, pin_error, status[3:0]);
                if (read_error - pin_error > worst) worst = read_error - pin_error;
                if (pin_error - read_error > worst) worst = pin_error - read_error;
                if (locked_edges > 0)
                    check(C_LOCK, status[0], $sformatf("edge %0d: lock lost, PPS_ERROR %0d", i, read_error));
                if (status[0])
                    locked_edges = locked_edges + 1;
            end
            check(C_LOCK, locked_edges >= count - 10, $sformatf("locked at %0d of %0d edges", locked_edges, count));
            $display("locked run from boundary %0d: %0d edges, %0d locked, PPS_ERROR at most %.1f ns from the pin",
                     first, count, locked_edges, worst);
        end
    endtask

    integer e;
    real    pin_errors [0:11];

    initial begin
        pin_errors[0] = 5.0;
        pin_errors[1] = 1.0;
        pin_errors[2] = 9.0;
        pin_errors[3] = 11.5;
        pin_errors[4] = 12.0;
        pin_errors[5] = 0.25;
        pin_errors[6] = -3.0;
        pin_errors[7] = -5.0;
        pin_errors[8] = 6.75;
        pin_errors[9] = 20.0;
        pin_errors[10] = -20.0;
        pin_errors[11] = 3.5;

        // Edges about a whole second, where the sampled time can fall in the next second
        for (e = 0; e < 12; e = e + 1) begin
            single_edge(PERIODS, pin_errors[e]);
            $display("whole second, error at the pin %7.3f ns: PPS_ERROR %0d, increment %h", pin_error, read_error,
                     increment);
        end

        // Edges at boundaries inside a second, for a scaled period
        if (PERIOD_SHIFT != 0)
            for (e = 0; e < 6; e = e + 1) begin
                single_edge(1, pin_errors[e]);
                single_edge(PERIODS / 2, pin_errors[e]);
                single_edge(PERIODS / 2 + 1, pin_errors[e]);
                single_edge(PERIODS - 1, pin_errors[e]);
                $display("inside the second, error at the pin %7.3f ns: last PPS_ERROR %0d", pin_error, read_error);
            end

        // A run at 0 ppm from a whole second, and one across the next, for a scaled period
        if (PERIOD_SHIFT != 0) begin
            locked_run(0, 40);
            locked_run(PERIODS - 8, 24);
        end

        report;
    end

    task report;
        integer passed, failed;
        begin
            passed = 0;
            failed = 0;
            for (k = 0; k < NCHECK; k = k + 1) begin
                if (PERIOD_SHIFT == 0 && k == C_LOCK)
                    continue;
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
                $fatal(1, "pps second checks failed");
            $finish;
        end
    endtask

endmodule

`default_nettype wire
