// Testbench for one ingress writer with models of the allocator, buffer, discard path and FIFOs.
`timescale 1ns/1ps
`default_nettype none

module tb_ingress_writer;

    `include "checks.svh"

    parameter SEED = 1;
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
    wire         event_valid;
    wire [2:0]   event_code;
    wire [13:0]  event_length;
    wire [5:0]   event_skipped;
    wire         flush_frame;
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
    int c_bytes, c_desc, c_counts, c_cells, c_links, c_horizon, c_drain, c_disabled, c_no_cell,
        c_no_desc, c_lost, c_in_reset, c_skip, c_rate, c_priority, c_flush, c_hist_event,
        c_hist_length, c_hist_interval, c_hist_first, c_refused_end, c_refused_cut;
    initial begin
        c_bytes = check_add("queued frame bytes read back along the chain");
        c_desc = check_add("descriptor stamp and length");
        c_counts = check_add("event counts match the frames sent");
        c_cells = check_add("every cell back, none twice");
        c_links = check_add("link written before the next cell is used");
        c_horizon = check_add("horizon follows start and horizon words");
        c_drain = check_add("down port drained one word a cycle");
        c_disabled = check_add("no pop or request while disabled");
        c_no_cell = check_add("no free cell drops the whole frame");
        c_no_desc = check_add("full descriptor FIFO drops the frame");
        c_lost = check_add("frame cut by a lost clock is discarded");
        c_in_reset = check_add("crossing FIFO reset mid-frame drops the frame");
        c_skip = check_add("skip field summed");
        c_rate = check_add("jumbo written at the pop rate");
        c_priority = check_add("drop cause priority");
        c_flush = check_add("flush mid-frame writes nothing more");
        c_hist_event = check_add("histogram event with every counted frame's event, none other");
        c_hist_length = check_add("length bin as the table gives it");
        c_hist_interval = check_add("inter-arrival bin from seconds and nanoseconds");
        c_hist_first = check_add("no interval after reset or a down port, a flush keeps it");
        c_refused_end = check_add("refused frame counted at its end word by its status");
        c_refused_cut = check_add("refused frame cut before its end word counted as if not refused");
    end

    // The models change what the writer sees DRIVE_DELAY after the edge that takes a word, a cell
    // or a chain, as registered outputs would. Verilator lets an always block on the edge change a
    // queue before the writer's flip-flops of that edge have sampled the inputs made from it.
    localparam realtime DRIVE_DELAY = 1ns;

    // CROSSING FIFO MODEL
    logic [71:0] xf [$];
    assign xf_valid = (xf.size() > 0) && !xf_in_reset;
    assign xf_data = xf.size() > 0 ? xf[0] : 72'd0;

    int pops = 0;
    always @(posedge clk) begin
        bit popped;
        popped = xf_pop;
        if (popped) begin
            check(c_disabled, enable && xf_valid, "pop while disabled or empty");
            pops++;
        end
        // The flush cycle itself may still show a request made earlier it
        if (!enable && !flush)
            check(c_disabled, !alloc_req && !discard_req && !desc_push, "request while disabled");
        #(DRIVE_DELAY);
        if (popped && xf.size() > 0)
            void'(xf.pop_front());
    end

    // ALLOCATOR MODEL
    logic [10:0] free_list [$];
    logic [10:0] reserve [$];
    logic [10:0] link [CELLS];
    bit          link_written [CELLS];
    bit          owned [CELLS];
    int          grant_percent = 100;
    bit          grant_roll = 1;

    assign alloc_empty = (free_list.size() == 0);
    assign alloc_gnt = alloc_req && !alloc_empty && grant_roll;
    assign alloc_cell = free_list.size() > 0 ? free_list[0] : 11'd0;

    always @(negedge clk) grant_roll = ($urandom_range(99) < grant_percent);

    always @(posedge clk) if (!rst && alloc_gnt) begin
        logic [10:0] cell_id;
        logic [11:0] previous;
        cell_id = alloc_cell;
        previous = alloc_prev;
        #(DRIVE_DELAY);
        void'(free_list.pop_front());
        check(c_cells, !owned[cell_id], $sformatf("cell %0d handed out twice", cell_id));
        owned[cell_id] = 1;
        link_written[cell_id] = 0;
        if (previous[11]) begin
            check(c_links, owned[previous[10:0]], "link from a cell not owned");
            link[previous[10:0]] = cell_id;
            link_written[previous[10:0]] = 1;
        end
    end

    function automatic void give_back(input logic [10:0] head, input int count);
        logic [10:0] cell_id = head;
        for (int i = 0; i < count; i++) begin
            check(c_cells, owned[cell_id], $sformatf("cell %0d returned but not owned", cell_id));
            owned[cell_id] = 0;
            free_list.push_back(cell_id);
            if (i < count - 1) begin
                check(c_links, link_written[cell_id], $sformatf("cell %0d has no link", cell_id));
                cell_id = link[cell_id];
            end
        end
    endfunction

    // BUFFER MODEL
    logic [127:0] buffer [CELLS*4];
    int  write_percent = 100;
    bit  write_roll = 1;
    bit  hold_after_end = 0;        // stop granting once an end word has been taken
    bit  holding = 0;
    assign wr_gnt = wr_req && write_roll && !holding;
    always @(posedge clk)
        if (hold_after_end && xf_pop && xf_data[71:70] == 2'd2)
            holding <= #(DRIVE_DELAY) 1'b1;
    always @(negedge clk) write_roll = ($urandom_range(99) < write_percent);
    always @(posedge clk) if (!rst && wr_gnt) begin
        check(c_cells, owned[wr_addr[12:2]], $sformatf("write into cell %0d not owned", wr_addr[12:2]));
        buffer[wr_addr] = wr_data;
    end

    // DISCARD MODEL
    int  discard_percent = 100;
    bit  discard_roll = 1;
    int  discarded_chains = 0;
    int  discarded_cells = 0;
    assign discard_gnt = discard_req && discard_roll;
    always @(negedge clk) discard_roll = ($urandom_range(99) < discard_percent);
    always @(posedge clk) if (!rst && discard_gnt) begin
        logic [10:0] head;
        logic [7:0] count;
        head = discard_head;
        count = discard_count;
        discarded_chains++;
        discarded_cells += count;
        #(DRIVE_DELAY);
        give_back(head, count);
    end

    // FRAMES
    typedef struct { logic [63:0] stamp; longint unsigned start_ns; int length; byte bytes []; } frame_t;
    frame_t queued [$];             // good frames expected to get a descriptor, in order
    int expect_count [8];
    int seen_count [8];
    longint expect_bytes = 0;
    longint seen_bytes = 0;
    int expect_skipped = 0;
    int seen_skipped = 0;
    // Time runs as a nanosecond count and is written as seconds and nanoseconds. It starts just
    // before a second boundary, so the first frames already step across one.
    longint unsigned now = 64'd999_900_000;
    logic [63:0] last_time = 0;     // latest start or horizon payload written

    function automatic logic [63:0] stamp_of(input longint unsigned ns);
        return {32'(ns / 1_000_000_000), 32'(ns % 1_000_000_000)};
    endfunction

    localparam [2:0] EV_CRC = 0, EV_RUNT = 1, EV_OVERSIZE = 2, EV_ABORT = 3, EV_NO_CELL = 4,
                     EV_NO_DESCRIPTOR = 5, EV_LOST_CLOCK = 6, EV_QUEUED = 7;

    function automatic logic [71:0] word(input logic [1:0] kind, input logic [63:0] payload);
        int skipped = ($urandom_range(99) < 5) ? $urandom_range(63) : 0;
        expect_skipped += skipped;
        return {kind, 6'(skipped), payload};
    endfunction

    // Writes a frame of `length` bytes into the crossing FIFO model; `status` goes into the end word.
    task automatic send_frame(input int length, input logic [3:0] status, input bit expect_queued,
                              output frame_t frame);
        frame.stamp = stamp_of(now);
        frame.start_ns = now;
        frame.length = length;
        frame.bytes = new[length];
        foreach (frame.bytes[i])
            frame.bytes[i] = byte'($urandom());
        now += 64'(length * 8 + 200);
        last_time = frame.stamp;
        xf.push_back(word(2'd1, frame.stamp));
        for (int w = 0; w < (length + 7) / 8; w++) begin
            logic [63:0] data = 0;
            for (int b = 0; b < 8; b++)
                if (8 * w + b < length)
                    data[8*b +: 8] = frame.bytes[8*w + b];
            xf.push_back(word(2'd0, data));
        end
        xf.push_back(word(2'd2, {44'd0, status, 2'd0, 14'(length)}));
        if (expect_queued)
            queued.push_back(frame);
        if (status == 4'd0 && !cut_next)
            expect_hist(frame);
    endtask

    task automatic send_good(input int length);
        frame_t frame;
        send_frame(length, 4'd0, 1, frame);
    endtask

    task automatic send_horizon();
        now += 64'd128;
        last_time = stamp_of(now);
        xf.push_back(word(2'd3, stamp_of(now)));
    endtask

    // HISTOGRAM MODEL
    // Bins follow the tables of the specification, computed from the nanosecond count.
    typedef struct { int length_bin; bit interval_valid; int interval_bin; longint unsigned interval; }
        hist_t;
    hist_t           hist_expected [$];
    bit              cut_next = 0;          // the frames now sent will be cut, so not counted
    bit              previous_valid = 0;
    longint unsigned previous_ns = 0;
    int              hist_events = 0;
    int              hist_intervals = 0;
    int              interval_bins_seen [170];

    function automatic int length_bin_of(input int length);
        if (length == 64) return 0;
        if (length <= 127) return 1 + (length - 65) / 8;
        if (length <= 1023) return 9 + (length - 128) / 16;
        if (length <= 1518) return 65 + (length - 1024) / 16;
        return 96 + (length - 1519) / 64;
    endfunction

    function automatic int interval_bin_of(input longint unsigned v);
        int e;
        if (v < 512) return 0;
        if (v >= (64'd1 << 30)) return 169;
        e = 29;
        while (!v[e]) e--;
        return 1 + 8 * (e - 9) + int'((v >> (e - 3)) & 7);
    endfunction

    function automatic void expect_hist(input frame_t frame);
        hist_t h;
        if (previous_valid && frame.start_ns < previous_ns)
            $fatal(1, "testbench stamps went backwards: %0d after %0d", frame.start_ns, previous_ns);
        h.length_bin = length_bin_of(frame.length);
        h.interval_valid = previous_valid;
        h.interval = frame.start_ns - previous_ns;
        h.interval_bin = interval_bin_of(frame.start_ns - previous_ns);
        hist_expected.push_back(h);
        previous_valid = 1;
        previous_ns = frame.start_ns;
    endfunction

    always @(posedge clk) if (!rst) begin
        bit counted_event;
        counted_event = event_valid && (event_code == EV_QUEUED || event_code == EV_NO_CELL
                                        || event_code == EV_NO_DESCRIPTOR);
        check(c_hist_event, hist_valid == counted_event,
              $sformatf("hist_valid %0b with event %0b code %0d", hist_valid, event_valid, event_code));
        if (hist_valid) begin
            hist_t h;
            hist_events++;
            if (hist_expected.size() == 0) begin
                check(c_hist_event, 0, "histogram event for no counted frame");
            end else begin
                h = hist_expected.pop_front();
                check(c_hist_length, hist_length_bin == h.length_bin,
                      $sformatf("length bin %0d, expected %0d", hist_length_bin, h.length_bin));
                check(c_hist_first, hist_interval_valid == h.interval_valid,
                      $sformatf("interval valid %0b, expected %0b", hist_interval_valid, h.interval_valid));
                if (h.interval_valid) begin
                    hist_intervals++;
                    interval_bins_seen[h.interval_bin]++;
                    check(c_hist_interval, hist_interval_bin == h.interval_bin,
                          $sformatf("interval %0d ns in bin %0d, expected %0d", h.interval,
                                    hist_interval_bin, h.interval_bin));
                end
            end
        end
    end

    // FLUSH MONITOR
    int flush_frames = 0;
    always @(posedge clk) if (!rst && flush_frame) flush_frames++;

    // DESCRIPTOR MONITOR
    int descriptors = 0;
    // A full FIFO would drop the push and lose the chain's cells, so the writer must not push then
    always @(posedge clk) if (!rst && desc_push && desc_full)
        check(c_no_desc, 0, "descriptor pushed into a full FIFO");

    always @(posedge clk) if (!rst && desc_push && !desc_full) begin
        logic [63:0] stamp;
        logic [10:0] cell_id;
        int length;
        int cells;
        logic [10:0] head;
        descriptors++;
        stamp = desc_data[63:0];
        cell_id = desc_data[74:64];
        head = cell_id;
        length = desc_data[88:75];
        cells = (length + 63) / 64;
        check(c_desc, desc_data[107:89] == 0, "reserved descriptor bits set");
        if (queued.size() == 0) begin
            check(c_desc, 0, "descriptor for no expected frame");
        end else begin
            frame_t frame;
            bit same;
            frame = queued.pop_front();
            same = 1;
            check(c_desc, stamp == frame.stamp && length == frame.length,
                  $sformatf("descriptor stamp %0d length %0d, expected %0d %0d", stamp, length,
                            frame.stamp, frame.length));
            for (int i = 0; i < cells * 64; i++) begin
                logic [7:0] got;
                if (i > 0 && i % 64 == 0) begin
                    if (!link_written[cell_id])
                        same = 0;
                    cell_id = link[cell_id];
                end
                got = buffer[{cell_id, 2'(i / 16 % 4)}][8*(i % 16) +: 8];
                if (i < length && got !== frame.bytes[i])
                    same = 0;
                if (i >= length && i < 16 * ((length + 15) / 16) && got !== 8'd0)
                    same = 0;
            end
            check(c_bytes, same, $sformatf("frame stamped %0d differs in the buffer", stamp));
        end
        #(DRIVE_DELAY);
        give_back(head, cells);
    end

    // EVENT MONITOR
    always @(posedge clk) if (!rst) begin
        if (event_valid) begin
            seen_count[event_code]++;
            if (event_code == EV_QUEUED)
                seen_bytes += event_length;
        end
        seen_skipped += event_skipped;
    end

    // TASKS AND FUNCTIONS
    task automatic cycles(input int n);
        repeat (n) @(negedge clk);
    endtask

    task automatic drain();
        int limit = 200000;
        while ((xf.size() != 0 || wr_req || alloc_req || discard_req) && limit > 0) begin
            @(negedge clk);
            limit--;
        end
        cycles(10);
    endtask

    task automatic check_counts(input string where);
        bit same = 1;
        for (int k = 0; k < 8; k++)
            if (expect_count[k] != seen_count[k]) begin
                same = 0;
                $display("  %s: event %0d seen %0d expected %0d", where, k, seen_count[k], expect_count[k]);
            end
        check(c_counts, same && seen_bytes == expect_bytes, $sformatf("%s: counts differ", where));
        check(c_skip, seen_skipped == expect_skipped,
              $sformatf("%s: skipped %0d expected %0d", where, seen_skipped, expect_skipped));
    endtask

    task automatic expect_queued_frame(input int length);
        expect_count[EV_QUEUED]++;
        expect_bytes += length;
    endtask

    task automatic good(input int length);
        send_good(length);
        expect_queued_frame(length);
    endtask

    task automatic bad(input int length, input logic [3:0] status, input logic [2:0] code);
        frame_t frame;
        send_frame(length, status, 0, frame);
        expect_count[code]++;
    endtask

    function automatic int free_total();
        return free_list.size() + reserve.size();
    endfunction

    int start_cycle, end_cycle, cycle_count = 0;
    int edges [$];
    always @(posedge clk) cycle_count++;

    initial begin
        void'($urandom(SEED));
        for (int c = 0; c < CELLS; c++) begin
            free_list.push_back(11'(c));
            owned[c] = 0;
            link_written[c] = 0;
        end
        cycles(4);
        rst = 1'b0;

        // DISABLED: words wait
        good(200);
        cycles(50);
        check(c_disabled, xf.size() != 0, "words taken while disabled");
        enable = 1'b1;
        drain();
        check(c_horizon, horizon == last_time, "horizon is not the last start stamp");

        // GOOD FRAMES OF EVERY SHAPE, FREE GRANTS
        edges = '{127, 128, 255, 256, 1023, 1024, 1500, 1518, 1519, 1582, 1583, 9017, 9018};
        for (int length = 64; length <= 200; length++)
            good(length);
        foreach (edges[i])
            good(edges[i]);
        good(9000);
        good(9017);
        send_horizon();
        drain();
        check(c_horizon, horizon == last_time, "horizon is not the last horizon word");
        check_counts("shapes");

        // JUMBO RATE WITH IMMEDIATE GRANTS
        good(9000);
        start_cycle = cycle_count;
        drain();
        end_cycle = cycle_count - 10;
        $display("9,000-byte frame: 1,127 words taken in %0d cycles", end_cycle - start_cycle);
        // One word a cycle and one cycle for each cell's grant: 1,127 + 141 cycles
        check(c_rate, end_cycle - start_cycle <= 1127 + 141 + 4,
              $sformatf("%0d cycles for 1,127 words", end_cycle - start_cycle));

        // BAD FRAMES AND CAUSE PRIORITY
        bad(40, 4'b0010, EV_RUNT);
        bad(100, 4'b0001, EV_CRC);
        bad(9018, 4'b0100, EV_OVERSIZE);
        bad(300, 4'b1000, EV_ABORT);
        bad(20, 4'b1111, EV_ABORT);
        bad(9018, 4'b0101, EV_OVERSIZE);
        bad(50, 4'b0011, EV_RUNT);
        bad(0, 4'b1000, EV_ABORT);
        good(64);
        drain();
        check_counts("bad frames");
        check(c_priority, seen_count[EV_ABORT] == expect_count[EV_ABORT]
                          && seen_count[EV_RUNT] == expect_count[EV_RUNT]
                          && seen_count[EV_OVERSIZE] == expect_count[EV_OVERSIZE], "cause priority");

        // SLOW GRANTS, RANDOM LENGTHS, HORIZON WORDS BETWEEN
        grant_percent = 30;
        write_percent = 40;
        discard_percent = 50;
        repeat (400) begin
            int r;
            r = $urandom_range(99);
            if (r < 70)
                good($urandom_range(r < 10 ? 9017 : 300, 64));
            else if (r < 85)
                bad($urandom_range(2000, 64), 4'b0001, EV_CRC);
            else
                send_horizon();
            if ($urandom_range(9) == 0)
                drain();
        end
        drain();
        check_counts("random");
        check(c_horizon, horizon == last_time, "horizon after random traffic");
        grant_percent = 100;
        write_percent = 100;
        discard_percent = 100;

        // NO FREE CELL: a jumbo finds three cells, the frames behind it are fine
        while (free_list.size() > 3)
            reserve.push_back(free_list.pop_front());
        begin
            frame_t frame;
            int earlier;
            earlier = discarded_cells;
            send_frame(9000, 4'd0, 0, frame);
            expect_count[EV_NO_CELL]++;
            drain();
            check(c_no_cell, discarded_cells - earlier == 3, $sformatf("%0d cells discarded",
                                                                  discarded_cells - earlier));
            check(c_no_cell, xf.size() == 0, "rest of the frame not consumed");
            check(c_no_cell, horizon == frame.stamp, "horizon not at the dropped frame's stamp");
        end
        while (reserve.size() > 0)
            free_list.push_back(reserve.pop_front());
        good(500);
        drain();
        check_counts("no cell");

        // A frame whose first cell is missing takes nothing
        while (free_list.size() > 0)
            reserve.push_back(free_list.pop_front());
        begin
            frame_t frame;
            int earlier;
            earlier = discarded_chains;
            send_frame(100, 4'd0, 0, frame);
            expect_count[EV_NO_CELL]++;
            drain();
            check(c_no_cell, discarded_chains == earlier, "empty chain discarded");
        end
        while (reserve.size() > 0)
            free_list.push_back(reserve.pop_front());
        check_counts("no first cell");

        // NO DESCRIPTOR SLOT
        desc_full = 1'b1;
        begin
            frame_t frame;
            int earlier;
            earlier = discarded_cells;
            send_frame(1000, 4'd0, 0, frame);
            expect_count[EV_NO_DESCRIPTOR]++;
            drain();
            check(c_no_desc, discarded_cells - earlier == 16, $sformatf("%0d cells discarded",
                                                                   discarded_cells - earlier));
        end
        desc_full = 1'b0;
        good(64);
        drain();
        check_counts("no descriptor");

        // PORT DOWN MID-FRAME WITH FRAMES BEHIND IT
        write_percent = 20;
        begin
            frame_t frame;
            int earlier;
            int gaps;
            earlier = discarded_cells;
            gaps = 0;
            cut_next = 1;
            send_frame(9000, 4'd0, 0, frame);
            for (int i = 0; i < 5; i++)
                bad(100 + i, 4'd0, EV_LOST_CLOCK);
            cut_next = 0;
            send_horizon();
            expect_count[EV_LOST_CLOCK]++;
            cycles(200);
            port_down = 1'b1;
            previous_valid = 0;
            cycles(3);
            for (int limit = 0; limit < 5000 && xf.size() > 0; limit++) begin
                @(posedge clk);
                if (!xf_pop)
                    gaps++;
                @(negedge clk);
            end
            check(c_drain, xf.size() == 0, "crossing FIFO not drained");
            check(c_drain, gaps == 0, $sformatf("%0d cycles without a pop while draining", gaps));
            drain();
            check(c_lost, discarded_cells - earlier > 0, "no cells discarded");
            port_down = 1'b0;
        end
        write_percent = 100;
        good(300);
        drain();
        check_counts("port down");
        check(c_lost, seen_count[EV_LOST_CLOCK] == 6, "lost-clock count");

        // PORT DOWN WITH A FRAME COMPLETE BUT ITS LAST WORD NOT WRITTEN
        hold_after_end = 1;
        begin
            frame_t frame;
            cut_next = 1;
            send_frame(70, 4'd0, 0, frame);
            cut_next = 0;
            expect_count[EV_LOST_CLOCK]++;
            for (int limit = 0; limit < 5000 && xf.size() > 0; limit++)
                cycles(1);
            cycles(5);
            check(c_lost, holding && wr_req, "end word not taken with its last word waiting");
            port_down = 1'b1;
            previous_valid = 0;
            cycles(5);
            hold_after_end = 0;
            holding = 0;
            drain();
            port_down = 1'b0;
        end
        check_counts("port down at the end word");

        // CROSSING FIFO RESET MID-FRAME
        begin
            frame_t frame;
            int earlier;
            earlier = discarded_cells;
            cut_next = 1;
            send_frame(3000, 4'd0, 0, frame);
            cut_next = 0;
            expect_count[EV_LOST_CLOCK]++;
            cycles(100);
            xf_in_reset = 1'b1;
            previous_valid = 0;
            foreach (xf[i])
                expect_skipped -= xf[i][69:64];
            xf.delete();
            cycles(10);
            xf_in_reset = 1'b0;
            drain();
            check(c_in_reset, discarded_cells - earlier > 0, "no cells discarded");
        end
        good(64);
        drain();
        check_counts("FIFO reset");

        // START WORD WITHOUT THE END OF THE FRAME BEFORE IT
        begin
            frame_t frame;
            cut_next = 1;
            send_frame(640, 4'd0, 0, frame);
            cut_next = 0;
            expect_skipped -= xf[$][69:64];
            void'(xf.pop_back());
            expect_count[EV_LOST_CLOCK]++;
            good(128);
            drain();
        end
        check_counts("cut frame");

        // FLUSH MID-FRAME: the frame is dropped uncounted and its cells are not discarded
        begin
            frame_t frame;
            int earlier;
            int reclaimed;
            int pushes;
            earlier = discarded_chains;
            reclaimed = 0;
            pushes = descriptors;
            cut_next = 1;
            send_frame(5000, 4'd0, 0, frame);
            cut_next = 0;
            cycles(150);
            @(negedge clk);
            flush = 1'b1;
            enable = 1'b0;
            @(negedge clk);
            flush = 1'b0;
            cycles(50);
            // the flush gives every cell back to the free list
            for (int c = 0; c < CELLS; c++)
                if (owned[c]) begin
                    owned[c] = 0;
                    free_list.push_back(11'(c));
                    reclaimed++;
                end
            enable = 1'b1;
            good(64);
            drain();
            check(c_flush, reclaimed > 0 && discarded_chains == earlier, "flushed chain was discarded");
            check(c_flush, descriptors == pushes + 1, $sformatf("%0d descriptors after the flush",
                                                               descriptors - pushes));
        end
        check_counts("flush");

        // REFUSED FRAMES COUNTED AT THE END WORD
        // Every cell is held back, so each frame below is refused its first cell and skipped.
        while (free_list.size() > 0)
            reserve.push_back(free_list.pop_front());
        begin
            frame_t frame;
            int end_pop;
            int event_at;
            int earlier;
            // good end word: DROP_NO_CELL once the end word has been taken
            end_pop = -1;
            event_at = -1;
            send_frame(2000, 4'd0, 0, frame);
            expect_count[EV_NO_CELL]++;
            fork
                begin
                    for (int limit = 0; limit < 5000 && end_pop < 0; limit++) begin
                        @(posedge clk);
                        if (xf_pop && xf_data[71:70] == 2'd2)
                            end_pop = cycle_count;
                        if (event_valid && event_code == EV_NO_CELL && event_at < 0)
                            event_at = cycle_count;
                    end
                    for (int limit = 0; limit < 10 && event_at < 0; limit++) begin
                        @(posedge clk);
                        if (event_valid && event_code == EV_NO_CELL)
                            event_at = cycle_count;
                    end
                end
            join
            check(c_refused_end, end_pop >= 0 && event_at > end_pop,
                  $sformatf("end word taken in cycle %0d, DROP_NO_CELL in cycle %0d", end_pop, event_at));
            drain();
            check_counts("refused, good end word");

            // bad end words: the frame's own cause, no histogram event
            bad(1000, 4'b0001, EV_CRC);
            bad(9018, 4'b0100, EV_OVERSIZE);
            bad(700, 4'b1000, EV_ABORT);
            drain();
            check(c_refused_end, seen_count[EV_NO_CELL] == expect_count[EV_NO_CELL],
                  "a bad refused frame counted as DROP_NO_CELL");
            check_counts("refused, bad end words");

            // cut by a down port: DROP_LOST_CLOCK, and the next frame has no interval
            earlier = seen_count[EV_LOST_CLOCK];
            cut_next = 1;
            send_frame(9000, 4'd0, 0, frame);
            cut_next = 0;
            expect_count[EV_LOST_CLOCK]++;
            cycles(300);
            port_down = 1'b1;
            previous_valid = 0;
            drain();
            port_down = 1'b0;
            check(c_refused_cut, seen_count[EV_LOST_CLOCK] == earlier + 1
                                 && seen_count[EV_NO_CELL] == expect_count[EV_NO_CELL],
                  "refused frame cut by a down port");
            check_counts("refused, port down");

            // cut by the start word of the next frame: DROP_LOST_CLOCK
            earlier = seen_count[EV_LOST_CLOCK];
            cut_next = 1;
            send_frame(800, 4'd0, 0, frame);
            cut_next = 0;
            expect_skipped -= xf[$][69:64];
            void'(xf.pop_back());
            expect_count[EV_LOST_CLOCK]++;
            send_frame(100, 4'd0, 0, frame);
            expect_count[EV_NO_CELL]++;
            drain();
            check(c_refused_cut, seen_count[EV_LOST_CLOCK] == earlier + 1, "refused frame cut by a start word");
            check_counts("refused, start word");

            // cut by a flush: DROP_FLUSH through flush_frame, and the flush keeps the previous stamp
            earlier = flush_frames;
            cut_next = 1;
            send_frame(9000, 4'd0, 0, frame);
            cut_next = 0;
            cycles(300);
            @(negedge clk);
            flush = 1'b1;
            enable = 1'b0;
            @(negedge clk);
            flush = 1'b0;
            cycles(20);
            enable = 1'b1;
            drain();
            check(c_refused_cut, flush_frames == earlier + 1, $sformatf("%0d flush counts", flush_frames - earlier));
            send_frame(64, 4'd0, 0, frame);
            expect_count[EV_NO_CELL]++;
            drain();
            check_counts("refused, flush");
        end
        while (reserve.size() > 0)
            free_list.push_back(reserve.pop_front());

        // INTER-ARRIVAL BINS
        // Starts placed at chosen distances from the previous counted start, with no horizon words
        // between, cover the bin edges, second boundaries and the overflow rule.
        begin
            longint unsigned distances [$] = '{0, 511, 512, 575, 576, 639, 640, 672, 703, 704, 1023,
                1024, 1151, 1152, 65535, 65536, 999_999, 1_000_000, (64'd1 << 29) - 1, 64'd1 << 29,
                (64'd1 << 30) - 1, 64'd1 << 30, 64'd1_999_999_999, 64'd2_000_000_000, 64'd2_999_999_999,
                64'd3_000_000_000, 64'd7_000_000_123};
            for (int i = 0; i < 400; i++)
                distances.push_back(64'd512 << $urandom_range(21) | 64'($urandom_range(511)));
            foreach (distances[i]) begin
                now = previous_ns + distances[i];
                good(64 + $urandom_range(100));
                drain();
            end
            // Seconds 2 apart still give a bin below overflow when the nanoseconds fall back far
            // enough, and seconds 3 apart never do.
            now = (previous_ns / 1_000_000_000 + 1) * 1_000_000_000 + 990_000_000;
            good(64);
            now += 64'd1_060_000_000;
            good(64);
            now = (now / 1_000_000_000 + 1) * 1_000_000_000 + 950_000_000;
            good(64);
            now += 64'd2_060_000_000;
            good(64);
            drain();
            // From (s, 999,999,700 ns) to (s + 1, 372 ns) is 672 ns
            begin
                longint unsigned second;
                second = (now / 1_000_000_000 + 2) * 1_000_000_000;
                now = second - 300 - 712;
                good(64);
                now = second - 300;
                good(64);
                now = second + 372;
                good(64);
                drain();
                check(c_hist_interval, previous_ns - 672 == second - 300 && stamp_of(previous_ns) ==
                      {32'(second / 1_000_000_000), 32'd372}, "second boundary case not placed");
            end
            check(c_hist_interval, interval_bins_seen[0] > 0 && interval_bins_seen[3] > 0
                                   && interval_bins_seen[168] > 0 && interval_bins_seen[169] > 0,
                  "edge bins not reached");
        end
        check_counts("intervals");

        // ALL CELLS BACK
        check(c_hist_event, hist_expected.size() == 0,
              $sformatf("%0d counted frames without a histogram event", hist_expected.size()));
        $display("%0d histogram events, %0d with an interval", hist_events, hist_intervals);
        check(c_cells, free_total() == CELLS, $sformatf("%0d of %0d cells free", free_total(), CELLS));
        check(c_desc, queued.size() == 0, $sformatf("%0d descriptors missing", queued.size()));
        report();
    end

endmodule

`default_nettype wire
