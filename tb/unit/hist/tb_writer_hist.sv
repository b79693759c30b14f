// Testbench for the histogram events of one ingress writer, with stamps in seconds and nanoseconds.
`timescale 1ns/1ps
`default_nettype none

module tb_writer_hist;

    `include "checks.svh"

    int seed = 1;
    localparam CELLS = 2048;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // DUT
    reg          rst = 1'b1;
    reg          enable = 1'b0;
    reg          flush = 1'b0;
    wire         xf_valid;
    wire [71:0]  xf_data;
    wire         xf_pop;
    reg          xf_in_reset = 1'b0;
    reg          port_down = 1'b0;
    wire         alloc_req;
    wire [11:0]  alloc_prev;
    wire         alloc_gnt;
    wire [10:0]  alloc_cell;
    wire         alloc_empty;
    wire         wr_req;
    wire [12:0]  wr_addr;
    wire [127:0] wr_data;
    wire         wr_gnt;
    wire         discard_req;
    wire [10:0]  discard_head;
    wire [7:0]   discard_count;
    wire         discard_gnt;
    wire         desc_push;
    wire [107:0] desc_data;
    reg          desc_full = 1'b0;
    wire [63:0]  horizon;
    wire         flush_frame;
    wire         event_valid;
    wire [2:0]   event_code;
    wire [13:0]  event_length;
    wire [5:0]   event_skipped;
    wire         hist_valid;
    wire [7:0]   hist_length_bin;
    wire         hist_interval_valid;
    wire [7:0]   hist_interval_bin;

    ingress_writer dut (
        .clk(clk), .rst(rst), .enable(enable), .flush(flush),
        .xf_valid(xf_valid), .xf_data(xf_data), .xf_pop(xf_pop), .xf_in_reset(xf_in_reset),
        .port_down(port_down),
        .alloc_req(alloc_req), .alloc_prev(alloc_prev), .alloc_gnt(alloc_gnt),
        .alloc_cell(alloc_cell), .alloc_empty(alloc_empty),
        .wr_req(wr_req), .wr_addr(wr_addr), .wr_data(wr_data), .wr_gnt(wr_gnt),
        .discard_req(discard_req), .discard_head(discard_head), .discard_count(discard_count),
        .discard_gnt(discard_gnt),
        .desc_push(desc_push), .desc_data(desc_data), .desc_full(desc_full),
        .horizon(horizon), .flush_frame(flush_frame),
        .event_valid(event_valid), .event_code(event_code), .event_length(event_length),
        .event_skipped(event_skipped),
        .hist_valid(hist_valid), .hist_length_bin(hist_length_bin),
        .hist_interval_valid(hist_interval_valid), .hist_interval_bin(hist_interval_bin));

    // CHECKS
    int c_with_event, c_order, c_length, c_interval, c_interval_valid, c_second, c_no_cell, c_flush;
    initial begin
        c_with_event = check_add("histogram event exactly with the counted frame's counter event");
        c_order = check_add("one counter event a frame with the expected cause");
        c_length = check_add("length bin of every length 64 to 9,018");
        c_interval = check_add("interval bin from seconds and nanoseconds");
        c_interval_valid = check_add("no interval after reset or port down, one otherwise");
        c_second = check_add("intervals across a second boundary and of 3 s or more");
        c_no_cell = check_add("a refused frame is counted at its end word");
        c_flush = check_add("a flush cuts a refused frame as any other");
    end

    localparam [2:0] EV_CRC = 0, EV_RUNT = 1, EV_OVERSIZE = 2, EV_ABORT = 3, EV_NO_CELL = 4,
                     EV_NO_DESCRIPTOR = 5, EV_LOST_CLOCK = 6, EV_QUEUED = 7;
    localparam longint NS = 64'd1_000_000_000;

    // The models change what the writer sees DRIVE_DELAY after the edge that takes a word, a cell
    // or a chain, as registered outputs would. Verilator lets an always block on the edge change a
    // queue before the writer's flip-flops of that edge have sampled the inputs made from it.
    localparam realtime DRIVE_DELAY = 1ns;

    // CROSSING FIFO MODEL
    logic [71:0] xf [$];
    assign xf_valid = (xf.size() > 0) && !xf_in_reset;
    assign xf_data = xf.size() > 0 ? xf[0] : 72'd0;
    int end_pops = 0;
    int end_pushed = 0;

    always @(posedge clk)
        if (xf_pop && xf.size() > 0) begin
            if (xf[0][71:70] == 2'd2)
                end_pops++;
            #(DRIVE_DELAY);
            void'(xf.pop_front());
        end

    // ALLOCATOR, BUFFER AND DISCARD MODELS
    logic [10:0] free_list [$];
    logic [10:0] reserve [$];
    logic [10:0] link [CELLS];
    bit          owned [CELLS];
    int          grant_percent = 100;
    bit          grant_roll = 1;
    int          discarded_cells = 0;

    assign alloc_empty = (free_list.size() == 0);
    assign alloc_gnt = alloc_req && !alloc_empty && grant_roll;
    assign alloc_cell = free_list.size() > 0 ? free_list[0] : 11'd0;
    int          write_percent = 100;
    bit          write_roll = 1;
    assign wr_gnt = wr_req && write_roll;
    assign discard_gnt = discard_req;

    always @(negedge clk) begin
        grant_roll = ($urandom_range(99) < grant_percent);
        write_roll = ($urandom_range(99) < write_percent);
    end

    always @(posedge clk) if (!rst && alloc_gnt) begin
        logic [10:0] cell_id;
        logic [11:0] previous;
        cell_id = alloc_cell;
        previous = alloc_prev;
        #(DRIVE_DELAY);
        void'(free_list.pop_front());
        owned[cell_id] = 1;
        if (previous[11])
            link[previous[10:0]] = cell_id;
    end

    function automatic void give_back(input logic [10:0] head, input int count);
        logic [10:0] cell_id = head;
        for (int i = 0; i < count; i++) begin
            if (owned[cell_id]) begin
                owned[cell_id] = 0;
                free_list.push_back(cell_id);
            end
            cell_id = link[cell_id];
        end
    endfunction

    function automatic void all_cells_free();
        free_list.delete();
        reserve.delete();
        for (int c = 0; c < CELLS; c++) begin
            free_list.push_back(11'(c));
            owned[c] = 0;
        end
    endfunction

    always @(posedge clk) if (!rst && discard_gnt) begin
        logic [10:0] head;
        logic [7:0] count;
        head = discard_head;
        count = discard_count;
        discarded_cells += count;
        #(DRIVE_DELAY);
        give_back(head, count);
    end

    always @(posedge clk) if (!rst && desc_push && !desc_full) begin
        logic [10:0] head;
        int cells;
        head = desc_data[74:64];
        cells = (int'(desc_data[88:75]) + 63) / 64;
        #(DRIVE_DELAY);
        give_back(head, cells);
    end

    // BIN MODEL
    function automatic int length_bin(input int length);
        if (length == 64)
            return 0;
        if (length <= 127)
            return 1 + (length - 65) / 8;
        if (length <= 1023)
            return 9 + (length - 128) / 16;
        if (length <= 1518)
            return 65 + (length - 1024) / 16;
        return 96 + (length - 1519) / 64;
    endfunction

    // The interval is found against the table of bin starts, from whole nanoseconds.
    longint bin_start [170];
    initial begin
        bin_start[0] = 0;
        for (int i = 1; i <= 168; i++) begin
            int e;
            int m;
            e = 9 + (i - 1) / 8;
            m = (i - 1) % 8;
            bin_start[i] = longint'(8 + m) << (e - 3);
        end
        bin_start[169] = longint'(1) << 30;
    end

    function automatic longint total_ns(input logic [63:0] stamp);
        return longint'(stamp[63:32]) * NS + longint'(stamp[31:0]);
    endfunction

    function automatic int interval_bin(input logic [63:0] earlier, input logic [63:0] later);
        longint v;
        v = total_ns(later) - total_ns(earlier);
        for (int i = 169; i > 0; i--)
            if (v >= bin_start[i])
                return i;
        return 0;
    endfunction

    // EXPECTED EVENTS
    // Each frame sent leaves one counter event, in order. A counted frame also leaves a histogram
    // event with its bins.
    typedef struct {
        logic [2:0]  code;
        int          length;
        logic [63:0] stamp;
        bit          interval_valid;
        int          interval_bin;
        int          end_ordinal;   // the frame's end word among all end words taken, 0 if none
        int          check_id;      // check that a wrong interval bin counts against
    } expect_t;
    expect_t expected [$];
    bit          previous_valid = 0;
    logic [63:0] previous_stamp = 64'd0;
    logic [63:0] now = {32'd5, 32'd0};
    int          interval_check = 0;
    int          counted_frames = 0;
    int          flush_frames = 0;
    int          events_seen = 0;
    int          length_checked [214];

    function automatic bit counted(input logic [2:0] code);
        return code == EV_QUEUED || code == EV_NO_CELL || code == EV_NO_DESCRIPTOR;
    endfunction

    function automatic logic [71:0] word(input logic [1:0] kind, input logic [63:0] payload);
        return {kind, 6'd0, payload};
    endfunction

    function automatic logic [63:0] later(input logic [63:0] stamp, input longint step);
        longint total;
        total = total_ns(stamp) + step;
        return {32'(total / NS), 32'(total % NS)};
    endfunction

    // Writes a frame into the crossing FIFO model and records its event. `with_end` clear leaves
    // the frame without its end word.
    task automatic send(input int length, input logic [3:0] status, input logic [2:0] code,
                        input bit with_end = 1);
        expect_t e;
        e.code = code;
        e.length = length;
        e.stamp = now;
        e.interval_valid = 0;
        e.interval_bin = 0;
        e.end_ordinal = 0;
        e.check_id = interval_check;
        xf.push_back(word(2'd1, now));
        for (int w = 0; w < (length + 7) / 8; w++)
            xf.push_back(word(2'd0, {$urandom(), $urandom()}));
        if (with_end) begin
            xf.push_back(word(2'd2, {44'd0, status, 2'd0, 14'(length)}));
            end_pushed++;
            e.end_ordinal = end_pushed;
        end
        if (counted(code)) begin
            if (previous_valid && now < previous_stamp)
                $fatal(1, "stimulus: stamp %0h before the previous counted stamp %0h", now, previous_stamp);
            e.interval_valid = previous_valid;
            if (previous_valid)
                e.interval_bin = interval_bin(previous_stamp, now);
            previous_valid = 1;
            previous_stamp = now;
        end
        expected.push_back(e);
    endtask

    task automatic good(input int length);
        send(length, 4'd0, EV_QUEUED);
    endtask

    // A horizon word carries a time after the last start, as the capture port's idle words do.
    task automatic horizon_word();
        now = later(now, longint'($urandom_range(5000, 100)));
        xf.push_back(word(2'd3, now));
    endtask

    // The port forgets its previous stamp.
    function automatic void forget();
        previous_valid = 0;
    endfunction

    // EVENT MONITOR
    always @(posedge clk) if (!rst) begin
        check(c_with_event, hist_valid == (event_valid && counted(event_code)),
              $sformatf("hist_valid %0d with event_valid %0d code %0d", hist_valid, event_valid, event_code));
        if (flush_frame)
            flush_frames++;
        if (event_valid) begin
            events_seen++;
            if (expected.size() == 0) begin
                check(c_order, 0, $sformatf("event %0d for no frame", event_code));
            end else begin
                expect_t e;
                e = expected.pop_front();
                check(c_order, event_code == e.code,
                      $sformatf("frame stamped %0d.%09d of %0d bytes: event %0d, expected %0d",
                                e.stamp[63:32], e.stamp[31:0], e.length, event_code, e.code));
                if (e.code == EV_NO_CELL)
                    check(c_no_cell, e.end_ordinal != 0 && end_pops >= e.end_ordinal,
                          $sformatf("refused frame of %0d bytes counted before its end word", e.length));
                if (counted(e.code) && hist_valid) begin
                    int bin;
                    bin = length_bin(e.length);
                    check(c_length, hist_length_bin == 8'(bin),
                          $sformatf("length %0d in bin %0d, expected %0d", e.length, hist_length_bin, bin));
                    if (hist_length_bin == 8'(bin))
                        length_checked[bin]++;
                    check(c_interval_valid, hist_interval_valid == e.interval_valid,
                          $sformatf("frame stamped %0d.%09d: interval valid %0d, expected %0d",
                                    e.stamp[63:32], e.stamp[31:0], hist_interval_valid, e.interval_valid));
                    if (e.interval_valid && hist_interval_valid)
                        check(e.check_id, hist_interval_bin == 8'(e.interval_bin),
                              $sformatf("frame stamped %0d.%09d: interval bin %0d, expected %0d",
                                        e.stamp[63:32], e.stamp[31:0], hist_interval_bin, e.interval_bin));
                end
            end
        end
    end

    // TASKS
    task automatic cycles(input int n);
        repeat (n) @(negedge clk);
    endtask

    task automatic drain();
        int limit = 400000;
        while ((xf.size() != 0 || wr_req || alloc_req || discard_req) && limit > 0) begin
            @(negedge clk);
            limit--;
        end
        cycles(20);
        check(c_order, limit > 0, "writer did not drain");
    endtask

    task automatic all_seen(input string where);
        check(c_order, expected.size() == 0, $sformatf("%s: %0d events missing", where, expected.size()));
        expected.delete();
    endtask

    // A random step between two starts, spread over every inter-arrival range.
    function automatic longint random_step();
        case ($urandom_range(9))
            0: return longint'($urandom_range(600));
            1: return longint'($urandom_range(1100, 500));
            2: return longint'($urandom_range(200000, 1000));
            3: return longint'($urandom_range(32'h3FFF_FFFF)) >> $urandom_range(20);
            4: return longint'($urandom_range(32'h4000_0100, 32'h3FFF_FF00));
            5: return longint'($urandom_range(3)) * NS + longint'($urandom_range(999_999_999));
            6: return longint'($urandom_range(10_000, 1000)) * NS;
            7: return bin_start[$urandom_range(169, 1)] - longint'($urandom_range(1));
            8: return 672;
            default: return longint'($urandom_range(2000, 640));
        endcase
    endfunction

    // Stamps of a port never decrease, so a move back in time takes the port down first.
    task automatic jump_to(input logic [63:0] stamp);
        if (stamp < now) begin
            drain();
            @(negedge clk);
            port_down = 1'b1;
            forget();
            cycles(20);
            port_down = 1'b0;
            cycles(5);
        end
        now = stamp;
    endtask

    task automatic reset_writer();
        @(negedge clk);
        rst = 1'b1;
        enable = 1'b0;
        xf.delete();
        expected.delete();
        end_pushed = end_pops;
        cycles(3);
        all_cells_free();
        forget();
        rst = 1'b0;
        cycles(2);
        enable = 1'b1;
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("seed %0d", seed);
        all_cells_free();
        interval_check = c_interval;
        cycles(4);
        rst = 1'b0;
        enable = 1'b1;

        // FIRST FRAMES AFTER RESET, UNCOUNTED FRAMES BETWEEN COUNTED ONES
        good(64);
        now = later(now, 672);
        good(64);
        now = later(now, 700);
        send(100, 4'b0001, EV_CRC);
        now = later(now, 700);
        send(40, 4'b0010, EV_RUNT);
        now = later(now, 900);
        send(9018, 4'b0100, EV_OVERSIZE);
        now = later(now, 80000);
        send(300, 4'b1000, EV_ABORT);
        now = later(now, 5000);
        horizon_word();
        good(1518);
        drain();
        all_seen("first frames");

        // EVERY LENGTH, RANDOM INTERVALS
        for (int length = 64; length <= 9018; length++) begin
            now = later(now, random_step());
            good(length);
            if ($urandom_range(15) == 0)
                horizon_word();
            if (xf.size() > 20000)
                while (xf.size() > 2000)
                    cycles(100);
        end
        drain();
        all_seen("every length");
        begin
            int missing;
            missing = 0;
            for (int b = 0; b < 214; b++)
                if (length_checked[b] == 0)
                    missing++;
            check(c_length, missing == 0, $sformatf("%0d length bins never seen", missing));
        end

        // SECOND BOUNDARIES AND LONG INTERVALS
        interval_check = c_second;
        jump_to({32'd5, 32'd999_999_700});
        good(64);
        now = {32'd6, 32'd372};
        good(64);                                           // 672 ns, bin 3
        now = {32'd6, 32'd999_999_999};
        good(64);
        now = {32'd7, 32'd0};
        good(64);                                           // 1 ns
        now = {32'd7, 32'd999_999_999};
        good(64);
        now = {32'd9, 32'd0};
        good(64);                                           // seconds 2 apart, 1,000,000,001 ns
        now = {32'd9, 32'd1};
        good(64);
        now = {32'd10, 32'd73_741_825};
        good(64);                                           // 2^30 ns
        now = {32'd11, 32'd0};
        good(64);
        now = {32'd12, 32'd73_741_823};
        good(64);                                           // 2^30 - 1 ns
        now = {32'd12, 32'd999_999_999};
        good(64);
        now = {32'd15, 32'd0};
        good(64);                                           // seconds 3 apart, 2,000,000,001 ns
        now = {32'd20, 32'd0};
        good(64);                                           // 5 s
        now = {32'd24, 32'd294_967_296};
        good(64);                                           // 2^32 ns
        now = {32'hFFFF_FFF0, 32'd5};
        good(64);
        now = {32'hFFFF_FFF0, 32'd517};
        good(64);                                           // 512 ns
        now = {32'hFFFF_FFF0, 32'd1028};
        good(64);                                           // 511 ns
        good(64);                                           // 0 ns
        now = later(now, (longint'(1) << 30) - 5);
        good(64);
        now = later(now, 999_999_999);
        good(64);
        drain();
        all_seen("second boundaries");
        for (int k = 0; k < 2000; k++) begin
            // random stamps that cross a second boundary in most intervals
            now = {now[63:32] + 32'd1, 32'($urandom_range(999_999_999, 999_990_000))};
            good(64 + $urandom_range(200));
            now = later(now, longint'($urandom_range(20000, 0)));
            good(64);
            if (now[63:32] > 32'hFFFF_FF00)
                jump_to({32'd100, 32'd0});
        end
        drain();
        all_seen("random second boundaries");
        interval_check = c_interval;

        // PORT DOWN: frames drained as lost, the next counted frame has no interval
        jump_to({32'd20000, 32'd0});
        good(64);
        now = later(now, 1000);
        good(200);
        drain();
        grant_percent = 10;
        now = later(now, 5000);
        send(3000, 4'd0, EV_LOST_CLOCK);
        for (int i = 0; i < 4; i++) begin
            now = later(now, 30000);
            send(100 + i, 4'd0, EV_LOST_CLOCK);
        end
        cycles(100);
        port_down = 1'b1;
        forget();
        drain();
        cycles(50);
        port_down = 1'b0;
        grant_percent = 100;
        cycles(20);
        now = later(now, 20_000_000);
        good(64);
        now = later(now, 800);
        good(64);
        drain();
        all_seen("port down");

        // port down with no frame at all
        port_down = 1'b1;
        forget();
        cycles(30);
        port_down = 1'b0;
        cycles(10);
        now = later(now, 900);
        good(128);
        now = later(now, 900);
        good(128);
        drain();
        all_seen("port down while idle");

        // RESET IN MID-FRAME AND WHILE IDLE
        now = later(now, 1000);
        good(2000);
        cycles(80);
        reset_writer();
        now = later(now, 1000);
        good(64);
        now = later(now, 1000);
        good(64);
        drain();
        all_seen("reset mid-frame");
        reset_writer();
        now = later(now, 700);
        good(64);
        now = later(now, 700);
        good(80);
        drain();
        all_seen("reset while idle");

        // NO FREE CELL: good refused frame counted at its end word with an interval
        now = later(now, 900);
        good(64);
        drain();
        while (free_list.size() > 3)
            reserve.push_back(free_list.pop_front());
        now = later(now, 900);
        send(9000, 4'd0, EV_NO_CELL);
        now = later(now, 700);
        drain();
        while (reserve.size() > 0)
            free_list.push_back(reserve.pop_front());
        good(500);
        drain();
        all_seen("good frame refused a cell");

        // refused from its first cell
        while (free_list.size() > 0)
            reserve.push_back(free_list.pop_front());
        now = later(now, 3000);
        send(100, 4'd0, EV_NO_CELL);
        now = later(now, 3000);
        send(64, 4'd0, EV_NO_CELL);
        drain();
        while (reserve.size() > 0)
            free_list.push_back(reserve.pop_front());
        now = later(now, 3000);
        good(64);
        drain();
        all_seen("frames refused their first cell");

        // bad refused frames keep their cause and leave no histogram event
        for (int k = 0; k < 4; k++) begin
            logic [3:0] status;
            logic [2:0] code;
            status = 4'b0001 << k;
            code = k == 0 ? EV_CRC : k == 1 ? EV_RUNT : k == 2 ? EV_OVERSIZE : EV_ABORT;
            while (free_list.size() > 2)
                reserve.push_back(free_list.pop_front());
            now = later(now, 2000);
            send(k == 2 ? 9018 : 1000, status, code);
            drain();
            while (reserve.size() > 0)
                free_list.push_back(reserve.pop_front());
            now = later(now, 2000);
            good(64);
            drain();
        end
        all_seen("bad frames refused a cell");

        // NO DESCRIPTOR
        desc_full = 1'b1;
        now = later(now, 1500);
        send(1000, 4'd0, EV_NO_DESCRIPTOR);
        now = later(now, 1500);
        send(64, 4'd0, EV_NO_DESCRIPTOR);
        drain();
        desc_full = 1'b0;
        now = later(now, 1500);
        good(64);
        drain();
        all_seen("no descriptor");

        // REFUSED FRAMES CUT BEFORE THEIR END WORD
        // by a start word without the end word
        while (free_list.size() > 3)
            reserve.push_back(free_list.pop_front());
        now = later(now, 1000);
        send(9000, 4'd0, EV_LOST_CLOCK, 0);
        now = later(now, 1000);
        good(64);
        drain();
        while (reserve.size() > 0)
            free_list.push_back(reserve.pop_front());
        now = later(now, 1000);
        good(64);
        drain();
        all_seen("refused frame cut by a start word");

        // by the port going down
        while (free_list.size() > 3)
            reserve.push_back(free_list.pop_front());
        now = later(now, 1000);
        send(9000, 4'd0, EV_LOST_CLOCK, 0);
        cycles(200);
        port_down = 1'b1;
        forget();
        drain();
        port_down = 1'b0;
        while (reserve.size() > 0)
            free_list.push_back(reserve.pop_front());
        cycles(10);
        now = later(now, 1_000_000);
        good(64);
        now = later(now, 1000);
        good(64);
        drain();
        all_seen("refused frame cut by port down");

        // by the receive reset, after which the next counted frame has no interval
        while (free_list.size() > 3)
            reserve.push_back(free_list.pop_front());
        now = later(now, 1000);
        send(9000, 4'd0, EV_LOST_CLOCK, 0);
        cycles(200);
        xf_in_reset = 1'b1;
        xf.delete();
        cycles(10);
        xf_in_reset = 1'b0;
        while (reserve.size() > 0)
            free_list.push_back(reserve.pop_front());
        forget();
        now = later(now, 1000);
        good(64);
        now = later(now, 1000);
        good(64);
        drain();
        all_seen("refused frame cut by the receive reset");

        // by a flush, which keeps the previous stamp
        begin
            int flushes;
            flushes = flush_frames;
            now = later(now, 1000);
            good(64);
            drain();
            while (free_list.size() > 3)
                reserve.push_back(free_list.pop_front());
            now = later(now, 1000);
            xf.push_back(word(2'd1, now));
            for (int w = 0; w < 1125; w++)
                xf.push_back(word(2'd0, 64'd0));
            for (int limit = 0; limit < 3000 && xf.size() != 0; limit++)
                cycles(1);
            cycles(5);
            check(c_flush, xf.size() == 0, "refused frame not skipped to its end");
            @(negedge clk);
            flush = 1'b1;
            enable = 1'b0;
            @(negedge clk);
            flush = 1'b0;
            cycles(20);
            while (reserve.size() > 0)
                free_list.push_back(reserve.pop_front());
            for (int c = 0; c < CELLS; c++)
                if (owned[c]) begin
                    owned[c] = 0;
                    free_list.push_back(11'(c));
                end
            enable = 1'b1;
            cycles(5);
            check(c_flush, flush_frames == flushes + 1,
                  $sformatf("%0d flush_frame pulses for a refused frame cut by a flush", flush_frames - flushes));
            now = later(now, 1000);
            good(64);
            now = later(now, 1000);
            good(64);
            drain();
            all_seen("refused frame cut by a flush");

            // and an ordinary frame cut by a flush, for comparison
            flushes = flush_frames;
            now = later(now, 1000);
            xf.push_back(word(2'd1, now));
            for (int w = 0; w < 600; w++)
                xf.push_back(word(2'd0, 64'd0));
            cycles(200);
            @(negedge clk);
            flush = 1'b1;
            enable = 1'b0;
            @(negedge clk);
            flush = 1'b0;
            cycles(20);
            for (int c = 0; c < CELLS; c++)
                if (owned[c]) begin
                    owned[c] = 0;
                    free_list.push_back(11'(c));
                end
            xf.delete();
            enable = 1'b1;
            cycles(5);
            check(c_flush, flush_frames == flushes + 1,
                  $sformatf("%0d flush_frame pulses for a frame cut by a flush", flush_frames - flushes));
            now = later(now, 1000);
            good(64);
            drain();
            all_seen("frame cut by a flush");
        end

        // RANDOM MIX WITH SLOW GRANTS, HORIZON WORDS BEHIND END WORDS
        grant_percent = 40;
        write_percent = 30;
        repeat (3000) begin
            int r;
            r = $urandom_range(99);
            now = later(now, random_step());
            if (r < 65)
                good($urandom_range(r < 8 ? 9018 : 400, 64));
            else if (r < 80)
                send($urandom_range(2000, 64), 4'b0001, EV_CRC);
            else if (r < 85)
                send($urandom_range(63, 20), 4'b0010, EV_RUNT);
            else
                horizon_word();
            if ($urandom_range(3) == 0)
                horizon_word();
            if ($urandom_range(19) == 0)
                drain();
        end
        drain();
        all_seen("random mix");
        grant_percent = 100;
        write_percent = 100;

        $display("%0d events, %0d counted frames", events_seen, counted_frames);
        report();
    end

    always @(posedge clk) if (!rst && hist_valid) counted_frames++;

    initial begin
        #2s;
        $display("time-out");
        report();
    end

endmodule

`default_nettype wire
