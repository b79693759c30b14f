// Testbench for the histogram unit against a model of its bins, flags and freeze boundary.
`timescale 1ns/1ps
`default_nettype none

module tb_hist_unit;

    `include "checks.svh"

    int seed = 1;
    localparam PORTS = 8;
    localparam HISTS = 16;
    localparam BINS = 256;
    localparam LENGTH_BINS = 214;
    localparam INTERVAL_BINS = 170;
    localparam MIN_GAP = 10;                    // cycles between two events of one port
    localparam BUSY_BOUND = 4096;
    localparam CLEAR_CYCLES = 512;
    localparam READ_LATENCY = 4;
    localparam ACCESS_GAP = 9;                  // cycles from one lb_req to the next, as the bridge allows
    localparam [34:0] TOP = {35{1'b1}};

    localparam [11:0] A_SELECT = 12'h000, A_FLAGS = 12'h004, A_STATUS = 12'h008,
                      A_MISSED = 12'h00C, A_LAYOUT = 12'h010, A_WINDOW = 12'h800;
    localparam [31:0] LAYOUT = 32'h4849_0001;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // DUT
    reg         rst = 1'b1;
    reg  [7:0]  event_valid = 8'd0;
    reg  [7:0]  event_interval_valid = 8'd0;
    reg  [63:0] event_length_bin = 64'd0;
    reg  [63:0] event_interval_bin = 64'd0;
    reg         freeze = 1'b0;
    reg         rewrite = 1'b0;
    reg  [34:0] rewrite_value = 35'd0;
    wire        busy;
    wire        ready;
    reg         lb_req = 1'b0;
    reg         lb_we = 1'b0;
    reg  [11:0] lb_addr = 12'd0;
    reg  [31:0] lb_wdata = 32'd0;
    wire [31:0] lb_rdata;

    hist_unit dut (
        .clk(clk), .rst(rst),
        .event_valid(event_valid), .event_interval_valid(event_interval_valid),
        .event_length_bin(event_length_bin), .event_interval_bin(event_interval_bin),
        .freeze(freeze), .rewrite(rewrite), .rewrite_value(rewrite_value),
        .busy(busy), .ready(ready),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata),
        .lb_rdata(lb_rdata));

    // CHECKS
    int c_bins, c_frozen_flags, c_live_flags, c_busy_start, c_busy_bound, c_ignored, c_status,
        c_registers, c_latency, c_ready, c_missed, c_after_reset;
    initial begin
        c_bins = check_add("every frozen bin equals the model after every freeze");
        c_frozen_flags = check_add("frozen saturation flags equal the model");
        c_live_flags = check_add("live saturation flags equal the model");
        c_busy_start = check_add("busy from the cycle after a strobe until the sweep ends");
        c_busy_bound = check_add("busy ends within 4,096 cycles of the strobe");
        c_ignored = check_add("a strobe while busy changes nothing");
        c_status = check_add("HIST_STATUS shows the sweep");
        c_registers = check_add("HIST_SELECT and HIST_LAYOUT");
        c_latency = check_add("read data exactly four cycles after lb_req");
        c_ready = check_add("ready low until the bins are cleared after reset");
        c_missed = check_add("HIST_MISSED counts the events of the clear");
        c_after_reset = check_add("registers and window read zero after reset");
    end

    // MODEL
    logic [34:0] live [HISTS][BINS];
    logic [34:0] frozen [HISTS][BINS];
    bit          live_flag [HISTS];
    bit          frozen_flag [HISTS];
    int          missed = 0;
    int          now = 0;                        // cycle being driven, counted at each rising edge
    int          accepted_cycle = -1;
    int          accepted_count = 0;
    int          ignored_count = 0;
    int          event_count = 0;
    bit          frozen_since_reset = 0;

    function automatic void model_reset();
        for (int h = 0; h < HISTS; h++) begin
            for (int b = 0; b < BINS; b++) begin
                live[h][b] = 35'd0;
                frozen[h][b] = 35'd0;
            end
            live_flag[h] = 0;
            frozen_flag[h] = 0;
        end
        missed = 0;
        frozen_since_reset = 0;
    endfunction

    function automatic int layout_bins(input int h);
        return h % 2 == 0 ? LENGTH_BINS : INTERVAL_BINS;
    endfunction

    function automatic void count(input int h, input int b);
        if (live[h][b] == TOP)
            live_flag[h] = 1;
        else
            live[h][b] = live[h][b] + 35'd1;
    endfunction

    // The strobe of a cycle is applied before the events of that cycle
    always @(posedge clk) begin
        if (rst) begin
            model_reset();
        end else begin
            if (freeze || rewrite) begin
                if (busy || !ready) begin
                    ignored_count++;
                end else begin
                    accepted_cycle = now;
                    accepted_count++;
                    if (freeze) begin
                        frozen = live;
                        frozen_flag = live_flag;
                        frozen_since_reset = 1;
                    end
                    // bins outside the layout read zero whatever the load value
                    if (rewrite) begin
                        for (int h = 0; h < HISTS; h++) begin
                            for (int b = 0; b < BINS; b++)
                                live[h][b] = b < layout_bins(h) ? rewrite_value : 35'd0;
                            live_flag[h] = 0;
                        end
                    end
                end
            end
            for (int p = 0; p < PORTS; p++)
                if (event_valid[p]) begin
                    if (!ready) begin
                        missed++;
                    end else begin
                        event_count++;
                        count(2 * p, int'(event_length_bin[8*p +: 8]));
                        if (event_interval_valid[p])
                            count(2 * p + 1, int'(event_interval_bin[8*p +: 8]));
                    end
                end
        end
        now++;
    end

    // STIMULUS
    // One process drives the event and strobe inputs. Random traffic and directed events share
    // the ports, and the gap of every port is kept at 10 cycles or more.
    typedef struct { int port; int length_bin; bit interval_valid; int interval_bin; } hist_event_t;
    hist_event_t directed [$];
    bit  traffic = 0;
    int  gap_low = MIN_GAP;
    int  gap_high = 80;
    int  interval_percent = 90;
    int  bin_mode = 0;                          // 0 spread, 1 one bin a port, 2 top of the layout
    int  fixed_length_bin [PORTS];
    int  fixed_interval_bin [PORTS];
    int  last_event [PORTS];
    int  next_gap [PORTS];
    bit  strobe_request = 0;
    bit  strobe_freeze = 0;
    bit  strobe_rewrite = 0;
    logic [34:0] strobe_value = 35'd0;
    int  strobe_cycle = -1;
    bit  strobe_done = 0;
    int  strobe_at = 0;                         // first cycle the strobe may be driven in
    bit [7:0] strobe_with_events = 8'd0;      // ports that send in the strobe's own cycle
    int  start_at [PORTS];                      // first cycle of random traffic on each port

    function automatic int random_bin(input bit interval);
        case (bin_mode)
            2: return interval ? $urandom_range(INTERVAL_BINS - 1, INTERVAL_BINS - 12)
                               : $urandom_range(LENGTH_BINS - 1, LENGTH_BINS - 16);
            default: return interval ? $urandom_range(INTERVAL_BINS - 1) : $urandom_range(LENGTH_BINS - 1);
        endcase
    endfunction

    always @(negedge clk) begin
        logic [7:0]  valid;
        logic [7:0]  interval_valid;
        logic [63:0] length_bins;
        logic [63:0] interval_bins;
        bit          taken [PORTS];
        valid = 8'd0;
        interval_valid = 8'd0;
        length_bins = 64'd0;
        interval_bins = 64'd0;
        for (int p = 0; p < PORTS; p++)
            taken[p] = 0;

        // directed events, in order for each port
        for (int i = 0; i < directed.size(); i++) begin
            int p;
            p = directed[i].port;
            if (!taken[p]) begin
                taken[p] = 1;
                if (now - last_event[p] >= MIN_GAP) begin
                    valid[p] = 1'b1;
                    interval_valid[p] = directed[i].interval_valid;
                    length_bins[8*p +: 8] = 8'(directed[i].length_bin);
                    interval_bins[8*p +: 8] = 8'(directed[i].interval_bin);
                    directed.delete(i);
                    i--;
                end
            end
        end

        // random traffic
        if (traffic)
            for (int p = 0; p < PORTS; p++)
                if (!taken[p] && now >= start_at[p] && now - last_event[p] >= next_gap[p]) begin
                    valid[p] = 1'b1;
                    interval_valid[p] = $urandom_range(99) < interval_percent;
                    length_bins[8*p +: 8] = 8'(bin_mode == 1 ? fixed_length_bin[p] : random_bin(0));
                    interval_bins[8*p +: 8] = 8'(bin_mode == 1 ? fixed_interval_bin[p] : random_bin(1));
                    next_gap[p] = $urandom_range(gap_high, gap_low);
                end

        // strobe, with events of its own cycle if asked
        freeze = 1'b0;
        rewrite = 1'b0;
        if (strobe_request && now >= strobe_at) begin
            for (int p = 0; p < PORTS; p++)
                if (strobe_with_events[p] && !valid[p] && now - last_event[p] >= MIN_GAP) begin
                    valid[p] = 1'b1;
                    interval_valid[p] = 1'b1;
                    length_bins[8*p +: 8] = 8'(fixed_length_bin[p]);
                    interval_bins[8*p +: 8] = 8'(fixed_interval_bin[p]);
                end
            freeze = strobe_freeze;
            rewrite = strobe_rewrite;
            rewrite_value = strobe_value;
            strobe_cycle = now;
            strobe_request = 0;
            strobe_done = 1;
        end

        for (int p = 0; p < PORTS; p++)
            if (valid[p]) begin
                if (now - last_event[p] < MIN_GAP)
                    $fatal(1, "stimulus: port %0d sends after %0d cycles", p, now - last_event[p]);
                last_event[p] = now;
            end
        event_valid = valid;
        event_interval_valid = interval_valid & valid;
        event_length_bin = length_bins;
        event_interval_bin = interval_bins;
    end

    // BUSY MONITOR
    // Sampled in the second half of each cycle, after the rising edge that ends the cycle before.
    int  busy_from = -1;
    int  busy_longest = 0;
    bit  busy_before = 0;
    int  busy_checked = 0;
    always @(negedge clk) begin
        if (rst || !ready) begin
            busy_from = -1;
            busy_before = busy;
        end else begin
            if (accepted_cycle >= 0 && accepted_cycle == now - 1) begin
                check(c_busy_start, busy, $sformatf("busy low in the cycle after the strobe of cycle %0d",
                                                    accepted_cycle));
                busy_from = accepted_cycle;
            end else if (busy && !busy_before) begin
                check(c_busy_start, 0, "busy rose without a strobe");
            end
            if (!busy && busy_before && busy_from >= 0) begin
                int length;
                length = now - busy_from;
                busy_longest = length > busy_longest ? length : busy_longest;
                check(c_busy_bound, length <= BUSY_BOUND,
                      $sformatf("busy for %0d cycles after the strobe of cycle %0d", length, busy_from));
                busy_checked++;
                busy_from = -1;
            end
            if (busy && busy_from >= 0 && now - busy_from > BUSY_BOUND) begin
                check(c_busy_bound, 0, $sformatf("busy still high %0d cycles after the strobe", now - busy_from));
                busy_from = -1;
            end
            busy_before = busy;
        end
    end

    // BUS
    int read_count = 0;
    int last_access = -1000;

    task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
        int issued;
        step();
        while (now < last_access + ACCESS_GAP)
            step();
        last_access = now;
        lb_req = 1'b1;
        lb_we = 1'b0;
        lb_addr = address;
        issued = now;
        step();
        lb_req = 1'b0;
        while (now < issued + READ_LATENCY)
            step();
        data = lb_rdata;
        read_count++;
    endtask

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        int issued;
        step();
        while (now < last_access + ACCESS_GAP)
            step();
        last_access = now;
        lb_req = 1'b1;
        lb_we = 1'b1;
        lb_addr = address;
        lb_wdata = data;
        issued = now;
        step();
        lb_req = 1'b0;
        while (now < issued + READ_LATENCY)
            step();
    endtask

    // TASKS
    // The main thread acts 1 ns after the falling edge, so the driver takes its requests in the
    // next cycle and the order of the two processes does not matter.
    task automatic step();
        @(negedge clk);
        #1;
    endtask

    task automatic cycles(input int n);
        repeat (n) step();
    endtask

    task automatic quiet(input int n);
        traffic = 0;
        while (directed.size() != 0)
            step();
        cycles(n);
    endtask

    task automatic wait_idle();
        int limit = 3 * BUSY_BOUND;
        step();
        while (busy && limit > 0) begin
            step();
            limit--;
        end
        cycles(2);
    endtask

    // Returns once the strobe has been driven; strobe_cycle names its cycle.
    task automatic strobe(input bit do_freeze, input bit do_rewrite, input logic [34:0] value,
                          input int delay = 0);
        strobe_at = now + 1 + delay;
        strobe_freeze = do_freeze;
        strobe_rewrite = do_rewrite;
        strobe_value = value;
        strobe_done = 0;
        strobe_request = 1;
        while (!strobe_done)
            step();
        strobe_with_events = 8'd0;
    endtask

    task automatic send(input int port, input int length_bin, input bit interval_valid, input int interval_bin);
        hist_event_t e;
        e.port = port;
        e.length_bin = length_bin;
        e.interval_valid = interval_valid;
        e.interval_bin = interval_bin;
        directed.push_back(e);
    endtask

    int compares = 0;
    int bins_compared = 0;

    // Every bin of every histogram through the window, with traffic left as it is.
    task automatic compare_all(input string where, input int id = c_bins);
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] flags;
        int wrong;
        wait_idle();
        bus_read(A_FLAGS, flags);
        for (int h = 0; h < HISTS; h++)
            check(c_frozen_flags, flags[h] == frozen_flag[h],
                  $sformatf("%s: histogram %0d frozen flag %0d, model %0d", where, h, flags[h], frozen_flag[h]));
        wrong = 0;
        for (int h = 0; h < HISTS; h++) begin
            bus_write(A_SELECT, 32'(h));
            for (int b = 0; b < BINS; b++) begin
                logic [63:0] word;
                logic [63:0] expect_word;
                bus_read(A_WINDOW + 12'(8 * b), low);
                bus_read(A_WINDOW + 12'(8 * b + 4), high);
                word = {high, low};
                expect_word = {29'd0, frozen[h][b]};
                bins_compared++;
                if (word !== expect_word) begin
                    wrong++;
                    check(id, 0, $sformatf("%s: histogram %0d bin %0d reads %0h, model %0h", where, h, b,
                                           word, expect_word));
                end
            end
        end
        check(id, wrong == 0, $sformatf("%s: %0d bins differ", where, wrong));
        compares++;
    endtask

    task automatic check_live_flags(input string where);
        logic [31:0] flags;
        quiet(40);
        bus_read(A_FLAGS, flags);
        for (int h = 0; h < HISTS; h++)
            check(c_live_flags, flags[16 + h] == live_flag[h],
                  $sformatf("%s: histogram %0d live flag %0d, model %0d", where, h, flags[16 + h], live_flag[h]));
    endtask

    task automatic freeze_and_compare(input bit do_rewrite, input logic [34:0] value, input string where);
        wait_idle();
        strobe(1, do_rewrite, value);
        compare_all(where);
    endtask

    // Waits for ready after a reset released at cycle `released`, then reads in its first cycle.
    task automatic after_reset(input int released, input string where);
        logic [31:0] data;
        int rose;
        rose = -1;
        while (rose < 0 && now - released < 4 * CLEAR_CYCLES) begin
            // a read in the cycle after the one that shows ready
            if (ready)
                rose = now;
            else
                step();
        end
        check(c_ready, rose >= 0, $sformatf("%s: ready still low %0d cycles after reset", where, now - released));
        check(c_ready, rose - released >= CLEAR_CYCLES,
              $sformatf("%s: ready %0d cycles after reset, before 512 words could be cleared", where,
                        rose - released));
        $display("%s: ready %0d cycles after the reset", where, rose - released);

        // first access in the first ready cycle
        last_access = now;
        lb_req = 1'b1;
        lb_we = 1'b0;
        lb_addr = A_MISSED;
        begin
            int issued;
            issued = now;
            step();
            lb_req = 1'b0;
            while (now < issued + READ_LATENCY)
                step();
            data = lb_rdata;
        end
        check(c_missed, data == 32'(missed), $sformatf("%s: HIST_MISSED %0d, %0d events sent during the clear",
                                                       where, data, missed));
        bus_read(A_SELECT, data);
        check(c_after_reset, data[3:0] == 4'd0, $sformatf("%s: HIST_SELECT %0d", where, data[3:0]));
        bus_read(A_FLAGS, data);
        check(c_after_reset, data == 32'd0, $sformatf("%s: HIST_FLAGS %0h", where, data));
        bus_read(A_LAYOUT, data);
        check(c_registers, data == LAYOUT, $sformatf("%s: HIST_LAYOUT %0h", where, data));
        for (int h = 0; h < HISTS; h += 5) begin
            bus_write(A_SELECT, 32'(h));
            for (int b = 0; b < BINS; b += 17) begin
                logic [31:0] low;
                logic [31:0] high;
                bus_read(A_WINDOW + 12'(8 * b), low);
                bus_read(A_WINDOW + 12'(8 * b + 4), high);
                check(c_after_reset, low == 0 && high == 0,
                      $sformatf("%s: histogram %0d bin %0d reads %0h_%0h before a freeze", where, h, b, high, low));
            end
        end
        bus_write(A_SELECT, 32'd0);
    endtask

    task automatic reset_unit(input int length, input string where);
        int released;
        step();
        rst = 1'b1;
        cycles(length);
        check(c_ready, !ready, $sformatf("%s: ready high during reset", where));
        rst = 1'b0;
        released = now;
        step();
        check(c_ready, !ready, $sformatf("%s: ready high in the first cycle after reset", where));
        after_reset(released, where);
    endtask

    // Reads that alternate between registers of different values, spaced by `gap` cycles.
    task automatic latency_reads(input int rounds, input string where);
        logic [31:0] data;
        for (int i = 0; i < rounds; i++) begin
            int select;
            select = $urandom_range(HISTS - 1);
            bus_write(A_SELECT, 32'(select));
            bus_read(A_LAYOUT, data);
            check(c_latency, data == LAYOUT, $sformatf("%s: HIST_LAYOUT read as %0h", where, data));
            bus_read(A_SELECT, data);
            check(c_latency, data[3:0] == 4'(select), $sformatf("%s: HIST_SELECT %0d read as %0d", where,
                                                               select, data[3:0]));
            bus_read(A_MISSED, data);
            check(c_latency, data == 32'(missed), $sformatf("%s: HIST_MISSED read as %0h", where, data));
        end
    endtask

    // RANDOM ROUNDS
    task automatic random_round(input int round);
        int kind;
        logic [34:0] value;
        traffic = 1;
        gap_low = MIN_GAP;
        gap_high = $urandom_range(1) != 0 ? 20 : 200;
        bin_mode = $urandom_range(2);
        interval_percent = $urandom_range(100);
        for (int p = 0; p < PORTS; p++) begin
            fixed_length_bin[p] = $urandom_range(LENGTH_BINS - 1);
            fixed_interval_bin[p] = $urandom_range(INTERVAL_BINS - 1);
        end
        cycles($urandom_range(4000, 300));
        kind = $urandom_range(5);
        case ($urandom_range(3))
            0: value = 35'd0;
            1: value = 35'($urandom_range(1000));
            2: value = TOP - 35'($urandom_range(3));
            default: value = {3'($urandom()), 32'($urandom())};
        endcase
        wait_idle();
        case (kind)
            0, 1: strobe(1, 0, 35'd0);
            2: strobe(1, 1, 35'd0);
            3: strobe(1, 1, value);
            4: strobe(0, 1, value);
            default: strobe(0, 1, 35'd0);
        endcase
        // sometimes a second strobe lands in the sweep
        if ($urandom_range(3) == 0) begin
            cycles($urandom_range(300, 1));
            if (busy)
                strobe(1, $urandom_range(1) != 0, value);
        end
        if (kind <= 3)
            compare_all($sformatf("random round %0d", round));
    endtask

    initial begin
        logic [31:0] data;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("seed %0d", seed);
        for (int p = 0; p < PORTS; p++) begin
            last_event[p] = -1000;
            start_at[p] = 0;
            next_gap[p] = MIN_GAP;
            fixed_length_bin[p] = p;
            fixed_interval_bin[p] = p;
        end

        // POWER-UP RESET, EVENTS DURING THE CLEAR
        cycles(5);
        rst = 1'b0;
        begin
            int released;
            released = now;
            step();
            check(c_ready, !ready, "power-up: ready high in the first cycle after reset");
            traffic = 1;
            gap_high = 40;
            cycles(100);
            after_reset(released, "power-up");
        end
        quiet(20);
        check(c_missed, missed > 0, "no event was sent during the clear");

        // REGISTERS
        for (int h = 0; h < HISTS; h++) begin
            bus_write(A_SELECT, 32'hFFFF_FFF0 | 32'(h));
            bus_read(A_SELECT, data);
            check(c_registers, data[3:0] == 4'(h), $sformatf("HIST_SELECT %0d read as %0d", h, data[3:0]));
        end
        bus_read(A_STATUS, data);
        check(c_status, data[0] == 1'b0, "HIST_STATUS [0] set while idle");
        latency_reads(8, "idle");

        // ONE EVENT ON EVERY PORT, EACH HISTOGRAM ITS OWN BINS
        for (int p = 0; p < PORTS; p++)
            send(p, 1 + 20 * p, 1, 160 - 20 * p);
        send(3, 0, 0, 5);
        send(5, LENGTH_BINS - 1, 1, INTERVAL_BINS - 1);
        quiet(30);
        freeze_and_compare(0, 35'd0, "single events");
        check_live_flags("single events");

        // BACK-TO-BACK EVENTS ON ONE BIN, WITH READS BETWEEN
        bin_mode = 1;
        gap_low = MIN_GAP;
        gap_high = MIN_GAP;
        interval_percent = 100;
        traffic = 1;
        latency_reads(40, "one bin a port at the full rate");
        quiet(30);
        freeze_and_compare(0, 35'd0, "one bin a port");

        // EVENTS IN THE CYCLE BEFORE THE STROBE, IN ITS CYCLE AND AFTER IT
        bin_mode = 0;
        for (int d = 0; d < 3; d++)
            for (int kind = 0; kind < 3; kind++) begin
                quiet(12);
                wait_idle();
                for (int p = 0; p < PORTS; p++) begin
                    fixed_length_bin[p] = 40 + p;
                    fixed_interval_bin[p] = 60 + p;
                end
                strobe_with_events = 8'b1001_0010 << d;
                // directed events a cycle before the strobe, in its cycle, or a cycle after it
                if (d < 2)
                    for (int p = 0; p < PORTS; p++)
                        if (p % 3 == d)
                            send(p, 30 + p, 1, 50 + p);
                strobe(1, kind != 0, kind == 2 ? 35'd500 : 35'd0, d == 0 ? 1 : 0);
                if (d == 2)
                    for (int p = 0; p < PORTS; p++)
                        if (p % 3 == 1)
                            send(p, 30 + p, 1, 50 + p);
                compare_all($sformatf("events around a strobe, offset %0d, kind %0d", d, kind));
            end
        quiet(12);
        freeze_and_compare(0, 35'd0, "after the boundary strobes");

        // FREEZE AND SWEEP WITH EVENTS AHEAD OF AND BEHIND IT
        foreach (fixed_length_bin[p]) begin
            fixed_length_bin[p] = p < 4 ? p : LENGTH_BINS - 1 - p;
            fixed_interval_bin[p] = p < 4 ? INTERVAL_BINS - 1 - p : p;
        end
        traffic = 1;
        cycles(200);
        strobe_with_events = 8'hFF;
        wait_idle();
        strobe(1, 0, 35'd0);
        bus_read(A_STATUS, data);
        cycles(10);
        bus_read(A_STATUS, data);
        check(c_status, data[0] == 1'b1, "HIST_STATUS [0] clear just after a freeze");
        compare_all("freeze alone, events in the strobe cycle and during the sweep");
        quiet(30);
        bus_read(A_STATUS, data);
        check(c_status, data[0] == 1'b0, "HIST_STATUS [0] set after the sweep");

        // events only near the top bins, then only low bins, each straight after the strobe
        for (int pass = 0; pass < 4; pass++) begin
            logic [34:0] value;
            value = pass == 3 ? 35'h5_8000_0001 : 35'(1000 * pass);
            quiet(30);
            wait_idle();
            strobe(1, pass != 0, value);
            for (int k = 0; k < 30; k++)
                for (int p = 0; p < PORTS; p++) begin
                    int length_bin;
                    int interval_bin;
                    length_bin = (pass % 2 == 0) ? LENGTH_BINS - 1 - (k % 16) : k % 16;
                    interval_bin = (pass % 2 == 0) ? INTERVAL_BINS - 1 - (k % 12) : k % 12;
                    send(p, length_bin, 1, interval_bin);
                end
            compare_all($sformatf("sweep pass %0d", pass));
        end
        quiet(30);
        freeze_and_compare(0, 35'd0, "after the sweep passes");

        // FREEZE, CLEAR AND LOAD, ALONE AND TOGETHER
        bin_mode = 0;
        gap_high = 30;
        interval_percent = 80;
        traffic = 1;
        cycles(500);
        wait_idle();
        strobe(0, 1, 35'h1_2345_6789);         // load alone
        cycles(500);
        freeze_and_compare(0, 35'd0, "load alone, then freeze");
        cycles(500);
        wait_idle();
        strobe(0, 1, 35'd0);                   // clear alone
        cycles(500);
        freeze_and_compare(0, 35'd0, "clear alone, then freeze");
        cycles(500);
        freeze_and_compare(1, 35'd0, "freeze and clear");
        cycles(500);
        freeze_and_compare(1, 35'h7_0000_0010, "freeze and load");
        cycles(500);
        freeze_and_compare(0, 35'd0, "freeze after freeze and load");

        // STROBES WHILE BUSY ARE IGNORED
        for (int offset = 1; offset < 1500; offset = offset * 3) begin
            traffic = 1;
            wait_idle();
            strobe(1, 0, 35'd0);
            cycles(offset - 1);
            if (busy) begin
                strobe(1, 1, 35'd77);
            end
            compare_all($sformatf("strobe %0d cycles after a freeze", offset), c_ignored);
        end
        quiet(30);
        freeze_and_compare(0, 35'd0, "after the ignored strobes");

        // SATURATION AND FLAGS
        quiet(30);
        wait_idle();
        strobe(0, 1, TOP - 35'd1);
        wait_idle();
        send(0, 5, 1, 7);
        send(0, 5, 0, 0);
        send(0, 5, 0, 0);
        send(7, 200, 1, 100);
        send(7, 200, 1, 100);
        send(7, 200, 1, 100);
        check_live_flags("saturated");
        freeze_and_compare(0, 35'd0, "saturated");
        send(2, 9, 0, 0);
        quiet(30);
        freeze_and_compare(0, 35'd0, "freeze alone keeps the live flag");
        check_live_flags("after a freeze alone");
        freeze_and_compare(1, 35'd0, "freeze and clear of saturated bins");
        check_live_flags("after a clear");
        freeze_and_compare(0, 35'd0, "freeze after the clear");
        wait_idle();
        strobe(0, 1, TOP);
        wait_idle();
        for (int p = 0; p < PORTS; p++)
            send(p, 3 * p, 1, 2 * p);
        check_live_flags("loaded at the top");
        freeze_and_compare(1, 35'd0, "loaded at the top, freeze and clear");
        freeze_and_compare(0, 35'd0, "flags cleared");

        // REGISTER READS DURING THE SWEEP
        traffic = 1;
        bin_mode = 0;
        gap_high = 40;
        wait_idle();
        strobe(1, 1, 35'd3);
        latency_reads(20, "during the sweep");
        compare_all("reads during the sweep");

        // FULL RATE ON ALL EIGHT PORTS
        gap_low = MIN_GAP;
        gap_high = MIN_GAP;
        interval_percent = 100;
        traffic = 1;
        for (int pass = 0; pass < 6; pass++) begin
            bin_mode = pass % 3;
            if (pass == 3) begin
                // move the ports out of step with each other
                quiet(20);
                for (int p = 0; p < PORTS; p++)
                    start_at[p] = now + 1 + p;
                traffic = 1;
            end
            cycles(1000);
            wait_idle();
            strobe(1, pass % 2 != 0, 35'd0);
            latency_reads(10, "at the full rate");
            compare_all($sformatf("full rate pass %0d", pass));
        end

        // RANDOM ROUNDS
        for (int round = 0; round < 16; round++)
            random_round(round);
        quiet(30);
        freeze_and_compare(0, 35'd0, "after the random rounds");
        check_live_flags("after the random rounds");

        // RESET IN MID-TRAFFIC AND DURING A SWEEP
        bin_mode = 0;
        gap_low = MIN_GAP;
        gap_high = 15;
        traffic = 1;
        cycles(300);
        reset_unit(3, "reset in traffic");
        freeze_and_compare(0, 35'd0, "first freeze after reset in traffic");
        traffic = 1;
        cycles(300);
        wait_idle();
        strobe(1, 1, 35'd9);
        cycles(150);
        reset_unit(1, "reset during a sweep");
        cycles(300);
        freeze_and_compare(0, 35'd0, "first freeze after reset during a sweep");
        check_live_flags("end");

        $display("%0d events, %0d strobes taken and %0d ignored, %0d full compares of %0d bins, %0d reads",
                 event_count, accepted_count, ignored_count, compares, bins_compared, read_count);
        $display("longest busy %0d cycles", busy_longest);
        report();
    end

    initial begin
        #400ms;
        $display("time-out");
        report();
    end

endmodule

`default_nettype wire
