// Time base disciplined by the PPS input, with the time copy source for the capture ports.
`default_nettype none

module time_base #(
    parameter [31:0] COMPENSATION_NS = 32'd128,        // capture port copy latency, for an error of 0 to 8 ns
    parameter [31:0] NOMINAL_INCREMENT = 32'h0800_0000,   // 8 ns in units of 2^-24 ns
    parameter        PERIOD_SHIFT = 0                     // PPS period 1 s / 2^PERIOD_SHIFT, nonzero in simulation only
) (
    input  wire        ref_clk,
    input  wire        ref_rst,
    input  wire        pps_in,

    output reg  [63:0] time_hold,
    output reg         time_toggle,
    output wire [63:0] time_now,

    input  wire        lb_req,
    input  wire        lb_we,
    input  wire [11:0] lb_addr,
    input  wire [31:0] lb_wdata,
    output reg  [31:0] lb_rdata
);

    localparam [31:0] NS_PER_SECOND = 32'd1_000_000_000;

    localparam [11:0] ADDR_TIME_SEC       = 12'h010;
    localparam [11:0] ADDR_TIME_NS        = 12'h014;
    localparam [11:0] ADDR_TIME_INCREMENT = 12'h018;
    localparam [11:0] ADDR_PPS_CONTROL    = 12'h01C;
    localparam [11:0] ADDR_PPS_STATUS     = 12'h020;
    localparam [11:0] ADDR_PPS_ERROR      = 12'h024;

    // Discipline figures
    localparam [27:0] PERIOD_CYCLES = 28'd125_000_000 >> PERIOD_SHIFT;
    localparam [27:0] EARLY_CYCLES = PERIOD_CYCLES - (PERIOD_CYCLES >> 10);
    localparam [27:0] MISSING_CYCLES = PERIOD_CYCLES + (PERIOD_CYCLES >> 1);
    localparam [31:0] PPS_LATENCY_NS = 32'd12;            // pin to sampled time, 8 to 16 ns
    localparam [31:0] STEP_THRESHOLD_NS = 32'd131_072 >> PERIOD_SHIFT;
    localparam [31:0] TRACK_WINDOW_NS = 32'd1000;
    localparam [2:0]  TRACK_EDGES = 3'd4;
    localparam [31:0] LOCK_WINDOW_NS = 32'd12;           // stamp bound less half the sampling window
    localparam [2:0]  LOCK_EDGES = 3'd4;
    localparam        PROPORTIONAL_SHIFT = 4;             // 2^-4 increment units per ns
    localparam        FRACTION_BITS = 8;                  // of the frequency term
    localparam signed [33:0] TRIM_LIMIT = 34'sd65536;     // 488 ppm of the nominal increment
    localparam signed [33:0] FREQUENCY_LIMIT = 34'sd16384;

    // Phase within the period
    // The phase is kept in units of 2^-PERIOD_SHIFT ns, in which the period is exactly a second.
    // A scaled period of 1 s / 1,024 is 976,562.5 ns, and cut to whole ns it would move the
    // boundaries 0.5 ns a period away from the pulses and 512 ns by the end of a second. The
    // error is rounded down to whole ns, and the windows below are the phases of rounded errors.
    localparam        PHASE_BITS = 32 + PERIOD_SHIFT;
    localparam [PHASE_BITS-1:0] PHASE_NS = 1 << PERIOD_SHIFT;
    localparam [PHASE_BITS-1:0] PERIOD = NS_PER_SECOND;
    localparam [PHASE_BITS-1:0] HALF_PERIOD = (NS_PER_SECOND + 32'd1) >> 1;
    localparam [PHASE_BITS-1:0] STEP_LIMIT = PERIOD - (STEP_THRESHOLD_NS + 32'd1) * PHASE_NS;
    localparam [PHASE_BITS-1:0] TRACK_AHEAD_LIMIT = (TRACK_WINDOW_NS - 32'd1) * PHASE_NS;
    localparam [PHASE_BITS-1:0] TRACK_BEHIND_LIMIT = PERIOD - TRACK_WINDOW_NS * PHASE_NS;
    localparam [PHASE_BITS-1:0] LOCK_AHEAD_LIMIT = LOCK_WINDOW_NS * PHASE_NS;
    localparam [PHASE_BITS-1:0] LOCK_BEHIND_LIMIT = PERIOD - (LOCK_WINDOW_NS + 32'd1) * PHASE_NS;

    function [PHASE_BITS-1:0] phase_of;
        input [31:0] ns;
        reg   [PHASE_BITS-1:0] wide;
        begin
            wide = ns;
            phase_of = wide << PERIOD_SHIFT;
        end
    endfunction

    function [31:0] rounded_error;
        input [PHASE_BITS-1:0] error;
        rounded_error = $signed(error) >>> PERIOD_SHIFT;
    endfunction

    // PPS EDGE
    wire pps_sync;
    reg  pps_last;

    sync_bits #(.RESET_VALUE(1'b1)) pps_to_ref (.clk(ref_clk), .rst(ref_rst), .d(pps_in), .q(pps_sync));

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst)
            pps_last <= 1'b1;
        else
            pps_last <= pps_sync;

    wire pps_rise = pps_sync && !pps_last;

    // TIME
    // The time registers have no reset, so a reference reset leaves the time running. A step rides
    // on one cycle's advance, which is under half a second, so a single wrap still suffices.
    reg  [31:0] increment;
    reg         step_request;
    reg  [28:0] step_amount;
    reg  [31:0] seconds;
    reg  [31:0] nanoseconds;
    reg  [23:0] fraction;
    reg  [29:0] advance;

    wire [24:0] fraction_sum = {1'b0, fraction} + {1'b0, increment[23:0]};
    wire [8:0]  whole_ns = {1'b0, increment[31:24]} + {8'd0, fraction_sum[24]};
    wire [32:0] ns_sum = {1'b0, nanoseconds} + {3'd0, advance};
    wire        ns_wrap = ns_sum >= {1'b0, NS_PER_SECOND};

    always @(posedge ref_clk) begin
        fraction <= fraction_sum[23:0];
        advance <= {21'd0, whole_ns} + (step_request ? {1'b0, step_amount} : 30'd0);
        if (ns_wrap) begin
            nanoseconds <= ns_sum[31:0] - NS_PER_SECOND;
            seconds <= seconds + 32'd1;
        end else
            nanoseconds <= ns_sum[31:0];
    end

    assign time_now = {seconds, nanoseconds};

    // COPY SOURCE
    // The wrap is decided on nanoseconds itself and both sums are taken from it side by side,
    // which keeps one carry chain between nanoseconds and time_hold.
    reg  [3:0]  phase;
    wire [31:0] hold_ns_sum = nanoseconds + COMPENSATION_NS;
    wire [31:0] hold_ns_wrapped = nanoseconds - (NS_PER_SECOND - COMPENSATION_NS);
    wire        hold_wrap = nanoseconds >= NS_PER_SECOND - COMPENSATION_NS;

    initial begin
        seconds = 32'd0;
        nanoseconds = 32'd0;
        fraction = 24'd0;
        advance = 30'd0;
        phase = 4'd0;
        time_hold = 64'd0;
        time_toggle = 1'b0;
    end

    always @(posedge ref_clk) begin
        phase <= phase + 4'd1;
        if (phase == 4'd15) begin
            time_toggle <= ~time_toggle;
            if (hold_wrap)
                time_hold <= {seconds + 32'd1, hold_ns_wrapped};
            else
                time_hold <= {seconds, hold_ns_sum};
        end
    end

    // LOOP ARITHMETIC
    // 2^24 / 125,000,000 increment units per ns of drift in a second, as a sum of shifts
    function [4:0] estimate_shift;
        input [2:0] term;
        case (term)
            3'd0:    estimate_shift = 5'd3;
            3'd1:    estimate_shift = 5'd7;
            3'd2:    estimate_shift = 5'd10;
            3'd3:    estimate_shift = 5'd12;
            3'd4:    estimate_shift = 5'd13;
            default: estimate_shift = 5'd14;
        endcase
    endfunction

    // DISCIPLINE LOOP
    // An edge is worked through one step a cycle, so no path holds more than one adder.
    localparam [3:0] L_IDLE = 4'd0;
    localparam [3:0] L_WRAP = 4'd1;
    localparam [3:0] L_REDUCE = 4'd2;
    localparam [3:0] L_ERROR = 4'd3;
    localparam [3:0] L_DECIDE = 4'd4;
    localparam [3:0] L_ESTIMATE = 4'd5;
    localparam [3:0] L_INTEGRATE = 4'd6;
    localparam [3:0] L_FREQUENCY_LIMIT = 4'd7;
    localparam [3:0] L_FREQUENCY = 4'd8;
    localparam [3:0] L_TRIM = 4'd9;
    localparam [3:0] L_TRIM_LIMIT = 4'd10;
    localparam [3:0] L_CLAMP = 4'd11;
    localparam [3:0] L_APPLY = 4'd12;

    localparam signed [33:0] FREQUENCY_SUM_LIMIT = FREQUENCY_LIMIT <<< FRACTION_BITS;
    localparam signed [24:0] FREQUENCY_HIGH = 25'sd4194303;
    localparam signed [24:0] FREQUENCY_LOW = -25'sd4194304;
    localparam signed [17:0] TRIM_HIGH = 18'sd65535;
    localparam signed [17:0] TRIM_LOW = -18'sd65536;

    reg  [3:0]  loop_state;
    reg         pps_enable;
    reg         have_edge;                 // an edge was used since the reference reset
    reg  [27:0] since_edge;                // saturates at MISSING_CYCLES
    reg         since_early;               // since_edge >= EARLY_CYCLES
    reg         edge_pending;
    reg         load_pending;              // frequency term to be taken from a written increment
    reg         loading;
    reg         tracking;                  // frequency term from the integrator
    reg         was_tracking;              // tracking before the edge being worked on
    reg  [2:0]  good_edges;
    reg         locked;                    // PPS_STATUS[0]
    reg  [2:0]  bounded_edges;
    reg         missing;
    reg         early_seen;
    reg         stepped;
    reg  [31:0] edge_ns;
    reg  [PHASE_BITS-1:0] edge_phase;      // time at the edge within the period
    reg  signed [31:0] pps_error;
    reg         error_behind;              // above the step threshold
    reg         error_near;                // inside the tracking window
    reg         error_bounded;             // inside the lock window
    reg  signed [33:0] scaled_error;       // error as if the period were one second
    reg  signed [33:0] last_residual;      // scaled error left after the last edge's step
    reg         estimate_valid;
    reg         use_estimate;
    reg         increment_written;
    reg  signed [33:0] drift;
    reg  signed [33:0] drift_term;
    reg  signed [33:0] estimate;
    reg  [2:0]  estimate_term;
    reg  signed [33:0] proportional;
    reg  signed [33:0] trim_sum;
    reg  signed [17:0] trim;
    reg  signed [33:0] frequency_sum;
    reg  signed [24:0] frequency;          // FRACTION_BITS below the increment unit
    reg         frequency_over;
    reg         frequency_under;
    reg         trim_over;
    reg         trim_under;

    wire signed [33:0] error_wide = {{2{pps_error[31]}}, pps_error};
    wire signed [33:0] frequency_wide = {{9{frequency[24]}}, frequency};
    wire signed [33:0] frequency_units = frequency_wide >>> FRACTION_BITS;
    wire signed [33:0] trim_in_use = $signed({2'b00, increment}) - $signed({2'b00, NOMINAL_INCREMENT});
    wire        [31:0] trim_wide = {{14{trim[17]}}, trim};

    // The limits are compared every cycle, and the states that use them wait a cycle for it
    always @(posedge ref_clk) begin
        frequency_over <= frequency_sum >= FREQUENCY_SUM_LIMIT;
        frequency_under <= frequency_sum < -FREQUENCY_SUM_LIMIT;
        trim_over <= trim_sum >= TRIM_LIMIT;
        trim_under <= trim_sum < -TRIM_LIMIT;
    end

    // BUS STAGE
    // The local bus is taken into registers beside the time base, which decodes it a cycle after
    // lb_req and answers a read a cycle after that. A read's register is decoded one-hot into the
    // stage, so the answer is an AND-OR of registered selects.
    reg        bus_req;
    reg        bus_we;
    reg [11:0] bus_addr;
    reg [31:0] bus_wdata;
    reg [5:0]  bus_read;                   // TIME_SEC, TIME_NS, TIME_INCREMENT, PPS_CONTROL, PPS_STATUS, PPS_ERROR

    wire lb_read = lb_req && !lb_we;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            bus_req <= 1'b0;
            bus_we <= 1'b0;
            bus_addr <= 12'd0;
            bus_wdata <= 32'd0;
            bus_read <= 6'd0;
        end else begin
            bus_req <= lb_req;
            bus_we <= lb_we;
            bus_addr <= lb_addr;
            bus_wdata <= lb_wdata;
            bus_read <= {lb_read && lb_addr == ADDR_PPS_ERROR, lb_read && lb_addr == ADDR_PPS_STATUS,
                         lb_read && lb_addr == ADDR_PPS_CONTROL, lb_read && lb_addr == ADDR_TIME_INCREMENT,
                         lb_read && lb_addr == ADDR_TIME_NS, lb_read && lb_addr == ADDR_TIME_SEC};
        end

    wire        accept = pps_rise && (!have_edge || since_early);
    wire        status_read = bus_read[4];
    wire        increment_write = bus_req && bus_we && bus_addr == ADDR_TIME_INCREMENT;
    wire        control_write = bus_req && bus_we && bus_addr == ADDR_PPS_CONTROL;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            loop_state <= L_IDLE;
            increment <= NOMINAL_INCREMENT;
            step_request <= 1'b0;
            step_amount <= 29'd0;
            pps_enable <= 1'b1;
            have_edge <= 1'b0;
            since_edge <= 28'd0;
            since_early <= 1'b0;
            edge_pending <= 1'b0;
            load_pending <= 1'b0;
            loading <= 1'b0;
            tracking <= 1'b0;
            was_tracking <= 1'b0;
            good_edges <= 3'd0;
            locked <= 1'b0;
            bounded_edges <= 3'd0;
            missing <= 1'b0;
            early_seen <= 1'b0;
            stepped <= 1'b0;
            edge_ns <= 32'd0;
            edge_phase <= {PHASE_BITS{1'b0}};
            pps_error <= 32'sd0;
            error_behind <= 1'b0;
            error_near <= 1'b0;
            error_bounded <= 1'b0;
            scaled_error <= 34'sd0;
            last_residual <= 34'sd0;
            estimate_valid <= 1'b0;
            use_estimate <= 1'b0;
            increment_written <= 1'b0;
            drift <= 34'sd0;
            drift_term <= 34'sd0;
            estimate <= 34'sd0;
            estimate_term <= 3'd0;
            proportional <= 34'sd0;
            trim_sum <= 34'sd0;
            trim <= 18'sd0;
            frequency_sum <= 34'sd0;
            frequency <= 25'sd0;
        end else begin
            step_request <= 1'b0;
            if (status_read) begin
                early_seen <= 1'b0;
                stepped <= 1'b0;
            end

            // Edge timing
            // since_early follows since_edge >= EARLY_CYCLES exactly, a cycle ahead, because the
            // compare in front of accept is too slow for its fanout. Saturated at MISSING_CYCLES
            // the count is past EARLY_CYCLES - 1 too.
            since_early <= !accept && since_edge >= EARLY_CYCLES - 28'd1;
            if (accept) begin
                edge_ns <= nanoseconds;
                edge_pending <= 1'b1;
                have_edge <= 1'b1;
                since_edge <= 28'd0;
                missing <= 1'b0;
            end else if (since_edge != MISSING_CYCLES)
                since_edge <= since_edge + 28'd1;
            if (pps_rise && !accept)
                early_seen <= 1'b1;
            if (since_edge == MISSING_CYCLES - 28'd1) begin
                missing <= 1'b1;
                tracking <= 1'b0;
                good_edges <= 3'd0;
                locked <= 1'b0;
                bounded_edges <= 3'd0;
                estimate_valid <= 1'b0;
            end

            case (loop_state)
                L_IDLE:
                    if (load_pending) begin
                        frequency_sum <= trim_in_use <<< FRACTION_BITS;
                        load_pending <= 1'b0;
                        loading <= 1'b1;
                        loop_state <= L_FREQUENCY_LIMIT;
                    end else if (edge_pending) begin
                        edge_pending <= 1'b0;
                        increment_written <= 1'b0;
                        loop_state <= L_WRAP;
                    end

                // Time at the pin, then its place within the period
                L_WRAP: begin
                    if (edge_ns < PPS_LATENCY_NS)
                        edge_phase <= phase_of(edge_ns + (NS_PER_SECOND - PPS_LATENCY_NS));
                    else
                        edge_phase <= phase_of(edge_ns - PPS_LATENCY_NS);
                    loop_state <= L_REDUCE;
                end

                L_REDUCE:
                    if (edge_phase >= PERIOD)
                        edge_phase <= edge_phase - PERIOD;
                    else
                        loop_state <= L_ERROR;

                // Nearest period boundary less the time, positive while the time is behind
                L_ERROR: begin
                    if (edge_phase >= HALF_PERIOD)
                        pps_error <= rounded_error(PERIOD - edge_phase);
                    else
                        pps_error <= rounded_error(-edge_phase);
                    error_behind <= edge_phase >= HALF_PERIOD && edge_phase <= STEP_LIMIT;
                    error_near <= edge_phase <= TRACK_AHEAD_LIMIT || edge_phase > TRACK_BEHIND_LIMIT;
                    error_bounded <= edge_phase <= LOCK_AHEAD_LIMIT || edge_phase > LOCK_BEHIND_LIMIT;
                    loop_state <= L_DECIDE;
                end

                L_DECIDE: begin
                    scaled_error <= error_wide <<< PERIOD_SHIFT;
                    drift <= (error_wide <<< PERIOD_SHIFT) - last_residual;
                    was_tracking <= tracking;
                    estimate <= trim_in_use;
                    estimate_term <= 3'd0;
                    drift_term <= 34'sd0;
                    use_estimate <= estimate_valid && !tracking;
                    if (!pps_enable) begin
                        tracking <= 1'b0;
                        good_edges <= 3'd0;
                        locked <= 1'b0;
                        bounded_edges <= 3'd0;
                        estimate_valid <= 1'b0;
                        loop_state <= L_IDLE;
                    end else if (error_behind) begin
                        step_request <= 1'b1;
                        step_amount <= pps_error[28:0];
                        stepped <= 1'b1;
                        tracking <= 1'b0;
                        good_edges <= 3'd0;
                        locked <= 1'b0;
                        bounded_edges <= 3'd0;
                        last_residual <= 34'sd0;
                        estimate_valid <= 1'b1;
                        proportional <= 34'sd0;
                        loop_state <= L_TRIM;
                    end else begin
                        last_residual <= error_wide <<< PERIOD_SHIFT;
                        proportional <= (error_wide <<< PERIOD_SHIFT) >>> PROPORTIONAL_SHIFT;
                        if (error_near) begin
                            if (good_edges != TRACK_EDGES)
                                good_edges <= good_edges + 3'd1;
                            if (good_edges >= TRACK_EDGES - 3'd1)
                                tracking <= 1'b1;
                        end else begin
                            good_edges <= 3'd0;
                            tracking <= 1'b0;
                        end

                        // Lock is reported only for edges worked by the integrator
                        if (tracking && error_bounded) begin
                            if (bounded_edges != LOCK_EDGES)
                                bounded_edges <= bounded_edges + 3'd1;
                            if (bounded_edges >= LOCK_EDGES - 3'd1)
                                locked <= 1'b1;
                        end else begin
                            bounded_edges <= 3'd0;
                            locked <= 1'b0;
                        end
                        estimate_valid <= 1'b1;
                        loop_state <= estimate_valid && !tracking ? L_ESTIMATE : L_INTEGRATE;
                    end
                end

                // Frequency from the drift over the last period, used while not tracking
                L_ESTIMATE: begin
                    drift_term <= drift >>> estimate_shift(estimate_term);
                    estimate <= estimate + drift_term;
                    estimate_term <= estimate_term + 3'd1;
                    if (estimate_term == 3'd6)
                        loop_state <= L_INTEGRATE;
                end

                // While tracking the error is integrated. The trim cannot reach its limit then,
                // because an error that large ends the tracking.
                L_INTEGRATE: begin
                    if (use_estimate)
                        frequency_sum <= estimate <<< FRACTION_BITS;
                    else if (was_tracking)
                        frequency_sum <= frequency_wide + (scaled_error <<< 1);
                    else
                        frequency_sum <= frequency_wide;
                    loop_state <= L_FREQUENCY_LIMIT;
                end

                L_FREQUENCY_LIMIT:
                    loop_state <= L_FREQUENCY;

                L_FREQUENCY: begin
                    frequency <= frequency_over ? FREQUENCY_HIGH : frequency_under ? FREQUENCY_LOW
                               : frequency_sum[24:0];
                    loading <= 1'b0;
                    loop_state <= loading ? L_IDLE : L_TRIM;
                end

                L_TRIM: begin
                    trim_sum <= frequency_units + proportional;
                    loop_state <= L_TRIM_LIMIT;
                end

                L_TRIM_LIMIT:
                    loop_state <= L_CLAMP;

                L_CLAMP: begin
                    trim <= trim_over ? TRIM_HIGH : trim_under ? TRIM_LOW : trim_sum[17:0];
                    loop_state <= L_APPLY;
                end

                // A TIME_INCREMENT write since the edge takes precedence over the loop
                default: begin
                    if (!increment_written)
                        increment <= NOMINAL_INCREMENT + trim_wide;
                    loop_state <= L_IDLE;
                end
            endcase

            // Registers
            if (control_write) begin
                pps_enable <= bus_wdata[0];
                if (!bus_wdata[0]) begin
                    tracking <= 1'b0;
                    good_edges <= 3'd0;
                    locked <= 1'b0;
                    bounded_edges <= 3'd0;
                    estimate_valid <= 1'b0;
                end
            end
            if (increment_write) begin
                increment <= bus_wdata;
                load_pending <= 1'b1;
                increment_written <= 1'b1;
                estimate_valid <= 1'b0;
            end
        end

    // REGISTERS
    reg [31:0] ns_latched;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            ns_latched <= 32'd0;
            lb_rdata <= 32'd0;
        end else if (bus_req && !bus_we) begin
            lb_rdata <= {32{bus_read[0]}} & seconds
                      | {32{bus_read[1]}} & ns_latched
                      | {32{bus_read[2]}} & increment
                      | {32{bus_read[3]}} & {31'd0, pps_enable}
                      | {32{bus_read[4]}} & {28'd0, stepped, early_seen, missing, locked}
                      | {32{bus_read[5]}} & pps_error;
            if (bus_read[0])
                ns_latched <= nanoseconds;
        end

endmodule

`default_nettype wire
