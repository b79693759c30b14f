// Testbench for capture_port with a behavioural RGMII source and the real time base.
`timescale 1ns/1fs
`default_nettype none

module tb_capture_port;

    parameter integer PPM = 100;            // receive clock offset from nominal
    parameter integer SEED = 1;
    parameter integer LATE_SYNC = 0;        // 1: toggle synchronizer sometimes resolves a cycle late
    parameter real    PATH_DELAY = 0.3;     // time base flop to synchronizer, ns
    parameter integer PPS = 0;              // 1: the PPS loop slews the time base, then steps it

    // With the loop running, the rate term and the 1 ns whole-nanosecond rounding widen the window
    localparam real    PPS_PERIOD = 1953125.0;
    localparam real    TRIM_PPM = 488.28;
    localparam real    RATE_TERM = PPS != 0 ? 280.0e-6 * TRIM_PPM + 240.0e-6 * (PPM < 0 ? -PPM : PPM) : 0.05;
    localparam real    ROUNDING = PPS != 0 ? 1.0 : 0.0;
    localparam real    STEP_WINDOW = 280.0;

    localparam integer MAX_FRAME = 9018;

    // CLOCKS
    reg ref_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg cell_clk = 1'b0;
    reg rx_running = 1'b1;
    real rx_half;

    always #4.0 ref_clk = ~ref_clk;
    always #5.5555555 cell_clk = ~cell_clk;
    initial begin
        rx_half = 4.0 / (1.0 + PPM * 1.0e-6);
        #1.234567;
        forever begin
            #(rx_half);
            if (rx_running)
                rx_clk = ~rx_clk;
        end
    end

    // DUT AND TIME BASE
    reg  ref_rst = 1'b1;
    reg  cell_rst = 1'b1;
    reg  rx_rst_in = 1'b1;
    reg  port_reset_req = 1'b0;
    reg  pop_enable = 1'b1;

    // Inputs set after a clock edge change DRIVE_DELAY after it, as from a register. Verilator lets
    // a process woken by the edge change them before the flip-flops of that edge have sampled them.
    localparam realtime DRIVE_DELAY = 1ns;

    wire xf_valid;
    wire xf_pop = xf_valid & pop_enable;
    wire [71:0] xf_data;
    wire xf_in_reset;
    wire port_down;
    wire [63:0] time_hold;
    wire time_toggle;
    wire [63:0] time_now;
    wire [3:0] rxd_rise, rxd_fall;
    wire ctl_rise, ctl_fall;
    wire [31:0] time_rdata;

    reg  pps_in = 1'b0;

    time_base #(.PERIOD_SHIFT(PPS != 0 ? 9 : 0)) time_base (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .pps_in(pps_in), .time_hold(time_hold), .time_toggle(time_toggle),
        .time_now(time_now), .lb_req(1'b0), .lb_we(1'b0), .lb_addr(12'd0), .lb_wdata(32'd0),
        .lb_rdata(time_rdata));

    rgmii_driver driver (.rx_clk(rx_clk), .rxd_rise(rxd_rise), .rxd_fall(rxd_fall),
                         .ctl_rise(ctl_rise), .ctl_fall(ctl_fall));

    // A late first synchronizer flop is modelled as the copy source arriving one rx cycle later
    reg [63:0] port_time_hold = 64'd0;
    reg        port_time_toggle = 1'b0;
    real       late_by;
    always @(time_toggle) begin
        late_by = (LATE_SYNC != 0 && $urandom % 2) ? 8.0 + PATH_DELAY : PATH_DELAY;
        #(late_by);
        port_time_hold = time_hold;
        port_time_toggle = time_toggle;
    end

    capture_port #(.PORT(3)) dut (
        .rx_clk(rx_clk), .rx_rst_in(rx_rst_in), .rxd_rise(rxd_rise), .rxd_fall(rxd_fall),
        .ctl_rise(ctl_rise), .ctl_fall(ctl_fall), .time_hold(port_time_hold),
        .time_toggle(port_time_toggle),
        .cell_clk(cell_clk), .cell_rst(cell_rst), .port_reset_req(port_reset_req),
        .xf_pop(xf_pop), .xf_valid(xf_valid), .xf_data(xf_data), .xf_in_reset(xf_in_reset),
        .port_down(port_down));

    // CHECK BOOKKEEPING
    localparam NCHECK = 26;
    localparam C_INTACT = 0, C_WORDS = 1, C_END_BITS = 2, C_STAMP = 3, C_ORDER = 4,
               C_HORIZON_AHEAD = 5, C_JABBER_HORIZONS = 6, C_OVERSIZE = 7, C_SKIPPED = 8,
               C_TRUNCATED = 9, C_STRUCTURE = 10, C_CUT = 11, C_LOST_DETECT = 12,
               C_RECOVERY = 13, C_NO_FALSE_DOWN = 14, C_QUIET_WHEN_DOWN = 15,
               C_FIRST_POP = 16, C_ACCOUNTED = 17, C_FRAME_KINDS = 18, C_COPY_MONOTONIC = 19,
               C_NO_EARLY_STAMP = 20, C_PORT_RESET_SEQUENCE = 21, C_SKIP_RUN = 22, C_STEP_LAG = 23,
               C_HEADER_ER = 24, C_NO_SFD_BURST = 25;
    integer runs [0:NCHECK-1];
    integer errors [0:NCHECK-1];
    string check_name [0:NCHECK-1];
    integer k;

    initial begin
        for (k = 0; k < NCHECK; k = k + 1) begin
            runs[k] = 0;
            errors[k] = 0;
        end
        check_name[C_INTACT] = "frame bytes, length and status";
        check_name[C_WORDS] = "ceil(length/8) data words, zero tail";
        check_name[C_END_BITS] = "end word reserved bits zero";
        check_name[C_STAMP] = "stamp error within bound";
        check_name[C_ORDER] = "stamps and horizons in order and format";
        check_name[C_HORIZON_AHEAD] = "horizon never ahead of the time base";
        check_name[C_JABBER_HORIZONS] = "horizons resume during jabber";
        check_name[C_OVERSIZE] = "oversize close at 9,018 bytes";
        check_name[C_SKIPPED] = "skipped frames counted in skip field";
        check_name[C_TRUNCATED] = "frame cut for room is aborted, length 8k";
        check_name[C_STRUCTURE] = "no data or end word outside a frame";
        check_name[C_CUT] = "start without end only when cut";
        check_name[C_LOST_DETECT] = "lost clock seen within 0.5 us window";
        check_name[C_RECOVERY] = "port held down 1,024 cycles after return";
        check_name[C_NO_FALSE_DOWN] = "no port_down with a running clock";
        check_name[C_QUIET_WHEN_DOWN] = "no word written while port down";
        check_name[C_FIRST_POP] = "pop in first cycle after cell reset";
        check_name[C_ACCOUNTED] = "every frame sent is accounted for";
        check_name[C_FRAME_KINDS] = "every required frame kind exercised";
        check_name[C_COPY_MONOTONIC] = "time copy never goes backwards, ns below 1e9";
        check_name[C_NO_EARLY_STAMP] = "no stamp before the first reload";
        check_name[C_PORT_RESET_SEQUENCE] = "PORT_RESET: down, drain 640 cycles, reset, up";
        check_name[C_SKIP_RUN] = "64 or more skips in a row reported exactly";
        check_name[C_STEP_LAG] = "stamp after a step lags by at most the step";
        check_name[C_HEADER_ER] = "RX_ER on a preamble byte or the SFD: aborted, once";
        check_name[C_NO_SFD_BURST] = "RX_ER in a burst without an SFD: burst ignored";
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

    // TIME BASE HISTORY
    localparam HISTORY = 32768;
    real    edge_time [0:HISTORY-1];
    real    edge_value [0:HISTORY-1];
    integer edges = 0;

    function real ns_of(input [63:0] t);
        ns_of = t[63:32] * 1.0e9 + t[31:0];
    endfunction

    real    step_time = -1.0e9;
    real    step_size = 0.0;
    integer steps = 0;

    always @(posedge ref_clk) begin
        #0.001;
        edge_time[edges % HISTORY] = $realtime - 0.001;
        edge_value[edges % HISTORY] = ns_of(time_now);
        edges = edges + 1;
        if (edges > 1 && edge_value[(edges - 1) % HISTORY] - edge_value[(edges - 2) % HISTORY] > 9.0) begin
            step_time = edge_time[(edges - 1) % HISTORY];
            step_size = edge_value[(edges - 1) % HISTORY] - edge_value[(edges - 2) % HISTORY] - 8.0;
            steps = steps + 1;
        end
    end

    // Continuous time base: the value loaded at the last edge plus the time since it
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

    // EXPECTED FRAMES
    typedef struct {
        integer length;         // bytes after the SFD as sent
        integer offset;         // in pool
        integer status;         // aborted, oversize, runt, CRC error
        real    tau_sfd;
        real    sfd_time;
        bit     allow_truncate;
        bit     allow_skip;
        bit     allow_cut;
        bit     allow_loss;
        integer header_error;   // burst byte with RX_ER before the frame, -1 for none
        integer id;
    } frame_t;

    frame_t expected [$];
    localparam POOL = 1 << 22;
    reg [7:0] pool [0:POOL-1];
    integer pool_next = 0;
    integer frames_sent = 0;

    reg allow_truncate_now = 1'b0;
    reg allow_skip_now = 1'b0;
    integer header_error_now = -1;

    function [31:0] fcs_of(input integer offset, input integer length);
        reg [31:0] c;
        integer i, b;
        begin
            c = 32'hFFFF_FFFF;
            for (i = 0; i < length; i = i + 1)
                for (b = 0; b < 8; b = b + 1)
                    c = (c[0] ^ pool[(offset + i) % POOL][b]) ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
            fcs_of = ~c;
        end
    endfunction

    // Build a frame in the pool and the driver buffer, send it, and record what should come out
    task send_frame(input integer length, input bit bad_fcs, input integer error_index,
                    input integer preamble, input bit enqueue);
        frame_t f;
        integer i, kept;
        reg [31:0] fcs;
        begin
            f.offset = pool_next;
            kept = length > MAX_FRAME ? MAX_FRAME : length;
            for (i = 0; i < kept; i = i + 1)
                pool[(f.offset + i) % POOL] = $urandom;
            if (length >= 4 && length <= MAX_FRAME) begin
                fcs = fcs_of(f.offset, length - 4);
                if (bad_fcs)
                    fcs = fcs ^ (32'h1 << ($urandom % 32));
                for (i = 0; i < 4; i = i + 1)
                    pool[(f.offset + length - 4 + i) % POOL] = fcs[8*i +: 8];
            end
            for (i = 0; i < kept && i < driver.BUFFER_SIZE; i = i + 1)
                driver.buffer[i] = pool[(f.offset + i) % POOL];
            pool_next = (pool_next + kept) % POOL;

            f.length = kept;
            f.status = 0;
            if (length > MAX_FRAME)
                f.status = 4'b0100;
            else begin
                if (length < 64)
                    f.status = f.status | 4'b0010;
                if (bad_fcs || length < 4)
                    f.status = f.status | 4'b0001;
            end
            if (error_index >= 0 && error_index < kept || header_error_now >= 0)
                f.status = f.status | 4'b1000;
            f.header_error = header_error_now;
            f.allow_truncate = allow_truncate_now;
            f.allow_skip = allow_skip_now;
            f.allow_cut = 1'b0;
            f.allow_loss = 1'b0;
            f.id = frames_sent;
            frames_sent = frames_sent + 1;

            // The entry is queued at the SFD, so the consumer can match it while the frame is arriving
            driver.header_error = header_error_now;
            fork
                driver.send(length, preamble, error_index);
                begin
                    wait (driver.sfd_pending);
                    wait (!driver.sfd_pending);
                    f.tau_sfd = tau(driver.sfd_sample_time);
                    f.sfd_time = driver.sfd_sample_time;
                    if (enqueue)
                        expected.push_back(f);
                end
            join
            driver.header_error = -1;
        end
    endtask

    task send_ok(input integer length);
        send_frame(length, 1'b0, -1, 7, 1'b1);
    endtask

    // CONSUMER
    integer in_frame = 0;
    real    frame_stamp;
    integer frame_words;
    reg [7:0] frame_bytes [0:16383];
    real    last_order = -1.0;
    integer horizons = 0;
    integer skips_seen = 0;
    integer truncated_seen = 0;
    integer cuts_seen = 0;
    integer delivered = 0;
    integer words_seen = 0;
    real    stamp_error_min = 1.0e9;
    real    stamp_error_max = -1.0e9;
    real    lower, upper, lag_error;
    integer lag_errors = 0;
    integer skip_field_max = 0;
    integer kinds_seen [0:7];
    integer header_aborts [0:7];
    integer starts_seen = 0;
    initial for (k = 0; k < 8; k = k + 1) begin
        kinds_seen[k] = 0;
        header_aborts[k] = 0;
    end

    task note_order(input real value, input string what);
        begin
            check(C_ORDER, value >= last_order, what);
            last_order = value;
        end
    endtask

    // A frame interrupted by a start or horizon word
    task frame_cut;
        frame_t f;
        integer i;
        bit same;
        begin
            cuts_seen = cuts_seen + 1;
            if (expected.size() == 0)
                check(C_CUT, 1'b0, "cut frame with nothing expected");
            else begin
                f = expected.pop_front();
                same = 1'b1;
                for (i = 0; i < frame_words * 8 && i < f.length; i = i + 1)
                    if (frame_bytes[i] !== pool[(f.offset + i) % POOL])
                        same = 1'b0;
                check(C_CUT, f.allow_cut && same, $sformatf("unexpected cut of frame %0d", f.id));
            end
            in_frame = 0;
        end
    endtask

    task frame_end(input [63:0] payload);
        frame_t f;
        integer length, status, i;
        bit same, tail_zero;
        real error;
        begin
            length = payload[13:0];
            status = payload[19:16];
            check(C_END_BITS, payload[63:20] == 0 && payload[15:14] == 0, "end word reserved bits set");
            check(C_WORDS, frame_words == (length + 7) / 8,
                  $sformatf("%0d data words for length %0d", frame_words, length));
            tail_zero = 1'b1;
            for (i = length; i < frame_words * 8; i = i + 1)
                if (frame_bytes[i] != 8'd0)
                    tail_zero = 1'b0;
            check(C_WORDS, tail_zero, "bytes past the frame end are not zero");
            if (expected.size() == 0)
                check(C_INTACT, 1'b0, "frame delivered with nothing expected");
            else begin
                f = expected.pop_front();
                while (f.allow_loss && expected.size() > 0 && f.length > 0
                       && frame_bytes[0] !== pool[f.offset % POOL])
                    f = expected.pop_front();
                same = 1'b1;
                for (i = 0; i < length && i < f.length; i = i + 1)
                    if (frame_bytes[i] !== pool[(f.offset + i) % POOL])
                        same = 1'b0;
                if (status == 4'b1000 && length % 8 == 0 && length < f.length && f.allow_truncate) begin
                    truncated_seen = truncated_seen + 1;
                    check(C_TRUNCATED, same, "truncated frame bytes differ");
                end else if (f.header_error >= 0) begin
                    check(C_HEADER_ER, same && length == f.length && status == f.status,
                          $sformatf("frame %0d, RX_ER on burst byte %0d: length %0d status %b, expected %0d %b%s",
                                    f.id, f.header_error, length, status[3:0], f.length, f.status[3:0],
                                    same ? "" : ", bytes differ"));
                    if (status[3] && f.header_error < 8)
                        header_aborts[f.header_error] = header_aborts[f.header_error] + 1;
                end else begin
                    check(C_INTACT, same && length == f.length && status == f.status,
                          $sformatf("frame %0d: length %0d status %b, expected %0d %b%s", f.id, length,
                                    status[3:0], f.length, f.status[3:0], same ? "" : ", bytes differ"));
                    if (f.status[2])
                        check(C_OVERSIZE, length == MAX_FRAME && status[2], "oversize close wrong");
                end
                error = frame_stamp - f.tau_sfd;
                lower = (LATE_SYNC != 0 ? -8.0 : 0.0) - PATH_DELAY - RATE_TERM - ROUNDING;
                upper = 8.0 - PATH_DELAY + RATE_TERM + ROUNDING;
                // Within [-d, 8 - d) of the base, or [-8 - d, 8 - d) with late resolution, and
                // up to the step lower in the reload interval after a step
                if (f.sfd_time >= step_time && f.sfd_time < step_time + STEP_WINDOW) begin
                    lag_errors = lag_errors + 1;
                    lag_error = error;
                    check(C_STEP_LAG, error >= lower - step_size && error < upper,
                          $sformatf("frame %0d stamp error %.3f ns after a step of %.0f ns", f.id, error, step_size));
                end else begin
                    if (error < stamp_error_min) stamp_error_min = error;
                    if (error > stamp_error_max) stamp_error_max = error;
                    check(C_STAMP, error >= lower && error < upper,
                          $sformatf("frame %0d stamp error %.3f ns", f.id, error));
                end
                if (status == 0) kinds_seen[0] = kinds_seen[0] + 1;
                for (i = 0; i < 4; i = i + 1)
                    if (status[i]) kinds_seen[i + 1] = kinds_seen[i + 1] + 1;
                if (length == 64 && status == 0) kinds_seen[5] = kinds_seen[5] + 1;
                if (length == MAX_FRAME && status == 0) kinds_seen[6] = kinds_seen[6] + 1;
                if (length == 1518 && status == 0) kinds_seen[7] = kinds_seen[7] + 1;
            end
            delivered = delivered + 1;
            in_frame = 0;
        end
    endtask

    task take_word(input [71:0] word);
        frame_t f;
        integer skip, i;
        real now_tau;
        begin
            words_seen = words_seen + 1;
            skip = word[69:64];
            if (skip > skip_field_max)
                skip_field_max = skip;
            for (i = 0; i < skip; i = i + 1) begin
                skips_seen = skips_seen + 1;
                if (expected.size() == 0)
                    check(C_SKIPPED, 1'b0, "skip count with no frame outstanding");
                else begin
                    f = expected.pop_front();
                    check(C_SKIPPED, f.allow_skip, $sformatf("frame %0d skipped unexpectedly", f.id));
                end
            end
            case (word[71:70])
                2'd1: begin
                    if (in_frame) frame_cut();
                    starts_seen = starts_seen + 1;
                    in_frame = 1;
                    frame_words = 0;
                    frame_stamp = ns_of(word[63:0]);
                    check(C_ORDER, word[31:0] < 32'd1_000_000_000, "stamp nanoseconds not below a second");
                    note_order(frame_stamp, "start stamp below an earlier word");
                end
                2'd0: begin
                    check(C_STRUCTURE, in_frame != 0, "data word outside a frame");
                    if (in_frame) begin
                        for (i = 0; i < 8; i = i + 1)
                            if (frame_words * 8 + i < 16384)
                                frame_bytes[frame_words * 8 + i] = word[8*i +: 8];
                        frame_words = frame_words + 1;
                    end
                end
                2'd2: begin
                    check(C_STRUCTURE, in_frame != 0, "end word outside a frame");
                    if (in_frame) frame_end(word[63:0]);
                end
                2'd3: begin
                    if (in_frame) frame_cut();
                    horizons = horizons + 1;
                    check(C_ORDER, word[31:0] < 32'd1_000_000_000, "horizon nanoseconds not below a second");
                    note_order(ns_of(word[63:0]), "horizon below an earlier word");
                    now_tau = tau($realtime);
                    check(C_HORIZON_AHEAD, ns_of(word[63:0]) <= now_tau + 8.0 + RATE_TERM + ROUNDING,
                          $sformatf("horizon %.1f ahead of time %.1f", ns_of(word[63:0]), now_tau));
                end
            endcase
        end
    endtask

    always @(posedge cell_clk)
        if (xf_pop)
            take_word(xf_data);

    // A unit reset of the FIFO takes any partial frame with it. After a port went down the
    // frame was cut, otherwise it comes back as a skip count or not at all.
    always @(posedge xf_in_reset) begin
        if (in_frame && port_down)
            frame_cut();
        in_frame = 0;
    end

    // WATCHDOG OBSERVERS
    real stop_time = 0.0, down_time = 1.0e12, restart_time = 0.0, up_time = 0.0;
    real lost_detect = 0.0, lost_recover = 0.0;
    integer sequence_cycles;
    reg expect_down = 1'b0;
    always @(posedge cell_clk)
        if (!expect_down && !cell_rst)
            check(C_NO_FALSE_DOWN, !port_down, "port_down with a running clock");

    always @(negedge port_down)
        up_time = $realtime;
    always @(posedge port_down)
        down_time = $realtime;

    // Words popped while down, once the words written before the stop have drained
    integer words_while_down = 0;
    always @(posedge cell_clk)
        if (xf_pop && port_down && $realtime > down_time + 300.0)
            words_while_down = words_while_down + 1;

    // The copy itself, between receive resets
    reg [63:0] copy_seen = 64'd0;
    always @(posedge rx_clk) begin
        #0.1;
        if (dut.rx_rst)
            copy_seen = 64'd0;
        else if (dut.time_valid) begin
            check(C_COPY_MONOTONIC, dut.copy >= copy_seen && dut.copy[31:0] < 32'd1_000_000_000,
                  $sformatf("copy %0d.%09d after %0d.%09d", dut.copy[63:32], dut.copy[31:0],
                            copy_seen[63:32], copy_seen[31:0]));
            copy_seen = dut.copy;
        end
    end

    // SCENARIOS
    task stream(input integer count, input integer min_length, input integer max_length);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                send_ok(min_length + $urandom % (max_length - min_length + 1));
                driver.idle(12 + $urandom % 8);
            end
        end
    endtask

    task drain(input real limit_us);
        real start;
        begin
            start = $realtime;
            while ((expected.size() != 0 || xf_valid) && $realtime - start < limit_us * 1000.0)
                @(posedge cell_clk);
            repeat (20) @(posedge cell_clk);
        end
    endtask

    // PPS SOURCE
    // The time base starts on a period boundary, so the edge at 0.1 ms finds it 0.1 ms ahead and
    // the loop slews at its limit. The next edge comes 1.6 periods later and is taken as a forward
    // step of about 0.68 ms. Missing is flagged in between, which holds the trim.
    real pps_step_edge = 0.1e6 + 1.6 * PPS_PERIOD;

    initial
        if (PPS != 0) begin
            #(0.1e6);
            pps_in = 1'b1;
            #(PPS_PERIOD / 4.0);
            pps_in = 1'b0;
            #(pps_step_edge - $realtime);
            pps_in = 1'b1;
            #(PPS_PERIOD / 4.0);
            pps_in = 1'b0;
        end

    // A long stall: 150 minimum frames, more than 64 of them skipped in a row
    task long_stall;
        integer skips_before, delivered_before, sent_before;
        begin
            drain(20.0);
            skips_before = skips_seen;
            delivered_before = delivered;
            sent_before = frames_sent;
            skip_field_max = 0;
            allow_skip_now = 1'b1;
            allow_truncate_now = 1'b1;
            #(DRIVE_DELAY);
            pop_enable = 1'b0;
            stream(150, 64, 64);
            repeat (200) @(posedge cell_clk);
            #(DRIVE_DELAY);
            pop_enable = 1'b1;
            repeat (2000) @(posedge cell_clk);
            allow_skip_now = 1'b0;
            allow_truncate_now = 1'b0;
            stream(5, 64, 200);
            drain(50.0);
            check(C_SKIP_RUN, skips_seen - skips_before >= 64 && skip_field_max == 63
                              && skips_seen - skips_before + delivered - delivered_before == frames_sent - sent_before,
                  $sformatf("%0d frames sent, %0d delivered, skip fields sum to %0d, largest %0d",
                            frames_sent - sent_before, delivered - delivered_before, skips_seen - skips_before,
                            skip_field_max));
        end
    endtask

    // Forward step: minimum frames up to the edge, then one frame sent as the step lands
    task step_under_traffic;
        begin
            $display("%.1f ns: %0s", $realtime, "PPS step");
            check(C_STEP_LAG, $realtime < pps_step_edge - 10000.0, "scenario ran past the step edge");
            while ($realtime < pps_step_edge - 10000.0) begin
                send_ok(64);
                driver.idle(12);
            end
            wait (time_base.step_request);
            send_ok(64);
            driver.idle(12);
            stream(20, 64, 64);
            drain(20.0);
            check(C_STEP_LAG, steps == 1 && lag_errors == 1 && lag_error < -step_size / 2.0,
                  $sformatf("%0d steps, %0d stamps in the window after it, error %.1f ns", steps, lag_errors,
                            lag_error));
        end
    endtask

    integer horizons_before, words_before, jabber_cycles, i, seed;
    frame_t lost;

    initial begin
        seed = $urandom(SEED);
        if ($test$plusargs("trace")) begin
            $dumpfile("tb_capture_port.vcd");
            $dumpvars(0, tb_capture_port);
        end

        // Start 1 ms below a second boundary, so the copies carry into the seconds mid-run
        time_base.seconds = 32'd7;
        time_base.nanoseconds = PPS != 0 ? 32'd998_046_875 : 32'd999_000_000;

        // Power-up resets
        repeat (4) @(posedge ref_clk);
        #(DRIVE_DELAY);
        ref_rst = 1'b0;
        repeat (3) @(posedge cell_clk);
        #(DRIVE_DELAY);
        cell_rst = 1'b0;
        repeat (3) @(posedge rx_clk);
        #(DRIVE_DELAY);
        rx_rst_in = 1'b0;
        driver.idle(300);

        // Good frames of the required sizes
        send_ok(64);
        driver.idle(12);
        send_ok(65);
        driver.idle(12);
        send_ok(1518);
        driver.idle(12);
        send_ok(MAX_FRAME);
        driver.idle(12);
        stream(20, 64, 1518);

        // Errored frames
        send_frame(100, 1'b1, -1, 7, 1'b1);             // bad CRC
        driver.idle(12);
        send_frame(40, 1'b0, -1, 7, 1'b1);              // runt with a good FCS
        driver.idle(12);
        send_frame(20, 1'b1, -1, 7, 1'b1);              // runt with a bad FCS
        driver.idle(12);
        send_frame(300, 1'b0, 123, 7, 1'b1);            // RX_ER inside the frame
        driver.idle(12);
        send_frame(0, 1'b0, -1, 7, 1'b1);               // SFD then nothing
        driver.idle(12);
        send_frame(64, 1'b0, -1, 1, 1'b1);              // one preamble byte
        driver.idle(12);
        for (i = 0; i < 4; i = i + 1)                    // one idle byte between frames
            send_frame(64 + i, 1'b0, -1, 1, 1'b1);
        send_frame(70, 1'b0, -1, 0, 1'b1);              // SFD without a preamble byte
        driver.idle(12);
        stream(5, 64, 200);

        // RX_ER on each byte from the first of the burst through the SFD, good frames around it
        for (i = 0; i < 8; i = i + 1) begin
            send_ok(64 + $urandom % 137);
            driver.idle(12);
            header_error_now = i;
            send_frame(64 + $urandom % 137, 1'b0, -1, 7, 1'b1);
            header_error_now = -1;
            driver.idle(12);
        end
        send_ok(64 + $urandom % 137);
        driver.idle(12);
        drain(20.0);
        for (i = 0; i < 8; i = i + 1)
            check(C_HEADER_ER, header_aborts[i] == 1,
                  $sformatf("RX_ER on burst byte %0d: %0d aborted end words", i, header_aborts[i]));

        // RX_ER in a burst of preamble bytes that ends without an SFD
        words_before = starts_seen;
        for (i = 0; i < 8; i = i + 1) begin
            driver.burst(8, i);
            driver.idle(12);
            send_ok(64 + $urandom % 137);
            driver.idle(12);
        end
        drain(20.0);
        check(C_NO_SFD_BURST, starts_seen - words_before == 8,
              $sformatf("%0d start words for 8 good frames and 8 bursts without an SFD", starts_seen - words_before));

        // Oversize and jabber
        send_frame(12000, 1'b0, -1, 7, 1'b1);
        driver.idle(12);
        send_ok(64);
        driver.idle(12);
        drain(20.0);
        horizons_before = horizons;
        jabber_cycles = 50000;
        send_frame(jabber_cycles, 1'b0, -1, 7, 1'b1);
        drain(20.0);
        // Horizons every 16 cycles once the frame is closed at 9,018 bytes
        check(C_JABBER_HORIZONS, horizons - horizons_before >= (jabber_cycles - MAX_FRAME) / 16 - 10,
              $sformatf("%0d horizons during jabber", horizons - horizons_before));
        driver.idle(12);
        stream(5, 64, 1518);

        // Minimum frames at minimum gap for the stamp error over many reloads
        for (i = 0; i < 1500; i = i + 1) begin
            send_ok(64);
            driver.idle(12);
        end

        // Full crossing FIFO: no pops, a backlog, then a long frame that runs out of room
        drain(20.0);
        allow_skip_now = 1'b1;
        allow_truncate_now = 1'b1;
        #(DRIVE_DELAY);
        pop_enable = 1'b0;
        stream(10, 300, 300);
        send_ok(1518);
        driver.idle(12);
        stream(30, 64, 600);
        repeat (200) @(posedge cell_clk);
        #(DRIVE_DELAY);
        pop_enable = 1'b1;
        stream(10, 64, 1518);
        allow_skip_now = 1'b0;
        allow_truncate_now = 1'b0;
        drain(50.0);
        check(C_SKIPPED, skips_seen > 0, "full FIFO skipped no frame");
        check(C_TRUNCATED, truncated_seen > 0, "full FIFO truncated no frame");
        stream(10, 64, 1518);

        long_stall;

        // Stopped receive clock in the middle of a frame
        $display("%.1f ns: %0s", $realtime, "Stopped receive clock in the middle of a frame");
        drain(20.0);
        words_before = words_seen;
        fork
            send_frame(1518, 1'b0, -1, 7, 1'b1);
            begin
                wait (driver.bytes_sent == 700);
                expected[expected.size() - 1].allow_cut = 1'b1;
                expect_down = 1'b1;
                rx_running = 1'b0;
                stop_time = $realtime;
                wait (port_down);
                down_time = $realtime;
                lost_detect = down_time - stop_time;
                check(C_LOST_DETECT, down_time - stop_time >= 350.0 && down_time - stop_time <= 600.0,
                      $sformatf("port_down %.1f ns after the clock stopped", down_time - stop_time));
                #2000;
                rx_running = 1'b1;
                restart_time = $realtime;
            end
        join
        // Frames sent while the port is held down are never seen
        while ($realtime - restart_time < 9000.0) begin
            send_frame(64 + $urandom % 100, 1'b0, -1, 7, 1'b0);
            driver.idle(12);
        end
        wait (!port_down);
        up_time = $realtime;
        lost_recover = up_time - restart_time;
        check(C_RECOVERY, up_time - restart_time >= 1024 * 11.111 && up_time - restart_time <= 1024 * 11.111 + 400.0,
              $sformatf("port up %.1f ns after the clock returned", up_time - restart_time));
        check(C_QUIET_WHEN_DOWN, words_while_down == 0, $sformatf("%0d words while down", words_while_down));
        expect_down = 1'b0;
        driver.idle(400);
        stream(10, 64, 1518);
        drain(20.0);
        check(C_CUT, cuts_seen == 1, $sformatf("%0d cuts after the stopped clock", cuts_seen));

        // Port reset request in the middle of a frame, which takes the port down
        expect_down = 1'b1;
        $display("%.1f ns: %0s", $realtime, "Port reset request in the middle of a frame");
        fork
            send_frame(1000, 1'b0, -1, 7, 1'b1);
            begin
                wait (driver.bytes_sent == 500);
                expected[expected.size() - 1].allow_cut = 1'b1;
                @(posedge cell_clk);
                #(DRIVE_DELAY);
                port_reset_req <= 1'b1;
                repeat (5) @(posedge cell_clk);
                #(DRIVE_DELAY);
                port_reset_req <= 1'b0;
            end
            begin
                // Down at once, receive reset 640 cycles later, up when the reset ends
                wait (port_reset_req);
                sequence_cycles = 0;
                while (!port_down && sequence_cycles < 10) begin
                    @(posedge cell_clk);
                    sequence_cycles = sequence_cycles + 1;
                end
                check(C_PORT_RESET_SEQUENCE, port_down && sequence_cycles <= 2,
                      $sformatf("port_down %0d cycles after PORT_RESET", sequence_cycles));
                sequence_cycles = 0;
                while (!xf_in_reset && sequence_cycles < 1000) begin
                    @(posedge cell_clk);
                    sequence_cycles = sequence_cycles + 1;
                end
                check(C_PORT_RESET_SEQUENCE, sequence_cycles >= 639 && sequence_cycles <= 643,
                      $sformatf("receive reset %0d cycles after down", sequence_cycles));
                wait (!xf_in_reset);
                sequence_cycles = 0;
                while (port_down && sequence_cycles < 10) begin
                    @(posedge cell_clk);
                    sequence_cycles = sequence_cycles + 1;
                end
                check(C_PORT_RESET_SEQUENCE, !port_down && sequence_cycles <= 2,
                      $sformatf("port_down fell %0d cycles after the reset ended", sequence_cycles));
            end
        join
        wait (!port_down);
        driver.idle(400);
        stream(5, 64, 1518);
        drain(20.0);
        check(C_CUT, cuts_seen == 2, $sformatf("%0d cuts after the port reset", cuts_seen));

        // A frame whose SFD arrives right after a port reset, before the first reload
        words_before = delivered;
        @(posedge cell_clk);
        #(DRIVE_DELAY);
        port_reset_req <= 1'b1;
        repeat (3) @(posedge cell_clk);
        #(DRIVE_DELAY);
        port_reset_req <= 1'b0;
        wait (dut.stopped);
        wait (!dut.stopped);
        send_frame(100, 1'b0, -1, 1, 1'b0);
        driver.idle(400);
        send_ok(100);
        driver.idle(12);
        drain(20.0);
        check(C_NO_EARLY_STAMP, delivered == words_before + 1,
              $sformatf("%0d frames delivered, one expected", delivered - words_before));
        expect_down = 1'b0;

        // Cell reset alone in the middle of a frame, with a pop in the first cycle after it
        $display("%.1f ns: %0s", $realtime, "Cell reset alone in the middle of a frame");
        words_before = skips_seen;
        fork
            send_frame(1000, 1'b0, -1, 7, 1'b1);
            begin
                wait (driver.bytes_sent == 500);
                expected[expected.size() - 1].allow_skip = 1'b1;
                @(posedge cell_clk);
                #(DRIVE_DELAY);
                cell_rst <= 1'b1;
                repeat (3) @(posedge cell_clk);
                #(DRIVE_DELAY);
                cell_rst <= 1'b0;
                pop_enable <= 1'b1;
                wait (!xf_in_reset);
                @(posedge cell_clk);
                check(C_FIRST_POP, !xf_valid, "word visible in first cycle after cell reset");
            end
        join
        driver.idle(12);
        stream(5, 64, 1518);
        drain(20.0);
        check(C_SKIPPED, skips_seen == words_before + 1, "frame cut by the cell reset not counted");

        // Receive reset alone in the middle of a frame
        $display("%.1f ns: %0s", $realtime, "Receive reset alone in the middle of a frame");
        fork
            send_frame(1000, 1'b0, -1, 7, 1'b1);
            begin
                wait (driver.bytes_sent == 500);
                expected[expected.size() - 1].allow_loss = 1'b1;
                expected[expected.size() - 1].allow_cut = 1'b1;
                @(posedge rx_clk);
                #(DRIVE_DELAY);
                rx_rst_in <= 1'b1;
                repeat (3) @(posedge rx_clk);
                #(DRIVE_DELAY);
                rx_rst_in <= 1'b0;
            end
        join
        driver.idle(400);
        if (expected.size() > 0 && expected[0].allow_loss)
            lost = expected.pop_front();
        stream(5, 64, 1518);
        drain(20.0);

        if (PPS != 0)
            step_under_traffic;

        // Close
        stream(10, 64, 1518);
        drain(20.0);
        check(C_ACCOUNTED, expected.size() == 0 && in_frame == 0,
              $sformatf("%0d frames outstanding", expected.size()));
        check(C_FRAME_KINDS, kinds_seen[5] > 0 && kinds_seen[6] > 0 && kinds_seen[7] > 0
              && kinds_seen[1] > 0 && kinds_seen[2] > 0 && kinds_seen[3] > 0 && kinds_seen[4] > 0,
              "a frame kind was never delivered");
        report;
    end

    initial begin
        #20ms;
        $display("ERROR: time-out");
        report;
    end

    task report;
        integer passed, failed;
        begin
            passed = 0;
            failed = 0;
            $display("PPM %0d, late synchronizer %0d: %0d frames sent, %0d delivered, %0d skipped, %0d truncated, %0d cut, %0d horizons",
                     PPM, LATE_SYNC, frames_sent, delivered, skips_seen, truncated_seen, cuts_seen, horizons);
            $display("stamp error against the time base: %.3f to %.3f ns", stamp_error_min, stamp_error_max);
            if (PPS != 0)
                $display("PPS: %0d step of %.0f ns, stamp %.1f ns after it, increment %h at the end",
                         steps, step_size, lag_error, time_base.increment);
            $display("time base at the end: %0d s %0d ns", time_now[63:32], time_now[31:0]);
            $display("lost clock: down %.1f ns after stop, up %.1f ns after restart",
                     lost_detect, lost_recover);
            for (k = 0; k < NCHECK; k = k + 1) begin
                if (k == C_STEP_LAG && PPS == 0)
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
                $fatal(1, "capture_port checks failed");
            $finish;
        end
    endtask

endmodule

`default_nettype wire
