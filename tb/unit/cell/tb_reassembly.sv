// Testbench for reassembly with models of the cell buffer, link table and output FIFO.
`timescale 1ns/1ps
`default_nettype none

module tb_reassembly;

    `include "checks.svh"

    parameter SEED = 1;
    localparam CELLS = 2048;
    localparam RD_LATENCY = 6;
    localparam WALK_LATENCY = 3;
    localparam OF_DEPTH = 512;
    localparam SYNC_DELAY = 3;      // output FIFO reads reach of_free this much later

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // DUT
    reg          rst = 1'b1;
    reg          enable = 1'b1;
    reg          flush = 1'b0;
    wire         release_valid;
    wire [91:0]  release_data;
    wire         release_pop;
    wire         rd_req;
    wire [12:0]  rd_addr;
    reg          rd_valid = 0;
    reg  [127:0] rd_data = 0;
    reg          rd_parity_error = 0;
    wire         walk_req;
    wire [10:0]  walk_cell;
    reg          walk_ready = 1;
    reg          walk_valid = 0;
    reg  [10:0]  walk_next = 0;
    reg          walk_corrected = 0;
    reg          walk_uncorrectable = 0;
    wire         free_valid;
    wire [10:0]  free_cell;
    wire         of_wr;
    wire [143:0] of_data;
    reg  [9:0]   of_free = OF_DEPTH;
    reg          of_reset = 0;
    wire         parity_error;
    wire [7:0]   flush_waiting;

    reassembly #(.RD_LATENCY(RD_LATENCY)) dut (
        .clk(clk), .rst(rst), .enable(enable), .flush(flush),
        .release_valid(release_valid), .release_data(release_data), .release_pop(release_pop),
        .rd_req(rd_req), .rd_addr(rd_addr), .rd_valid(rd_valid), .rd_data(rd_data),
        .rd_parity_error(rd_parity_error),
        .walk_req(walk_req), .walk_cell(walk_cell), .walk_ready(walk_ready),
        .walk_valid(walk_valid), .walk_next(walk_next), .walk_corrected(walk_corrected),
        .walk_uncorrectable(walk_uncorrectable),
        .free_valid(free_valid), .free_cell(free_cell),
        .of_wr(of_wr), .of_data(of_data), .of_free(of_free), .of_reset(of_reset),
        .parity_error(parity_error), .flush_waiting(flush_waiting));

    // CHECKS
    int c_header, c_payload, c_flags, c_sequence, c_filler, c_prev_error, c_free_once, c_free_after,
        c_unreached, c_walk, c_overflow, c_rate, c_back_to_back, c_of_reset, c_flush, c_flush_waiting,
        c_parity,
        c_complete;
    initial begin
        c_header = check_add("header fields");
        c_payload = check_add("payload bytes");
        c_flags = check_add("first, last and upper-valid bits");
        c_sequence = check_add("sequence numbers");
        c_filler = check_add("filler after a double-bit error");
        c_prev_error = check_add("previous-record-error bit");
        c_free_once = check_add("every reached cell freed once");
        c_free_after = check_add("free after the last word is back");
        c_unreached = check_add("cells past a broken link never touched");
        c_walk = check_add("walks only along the chain, never the last cell");
        c_overflow = check_add("output FIFO never overfilled");
        c_rate = check_add("jumbo read one word a cycle");
        c_back_to_back = check_add("64-byte records back to back");
        c_of_reset = check_add("record cut by an output FIFO reset is skipped");
        c_flush = check_add("flush pads the record, frees nothing");
        c_flush_waiting = check_add("flush counts the descriptor waiting to start");
        c_parity = check_add("buffer parity error reported");
        c_complete = check_add("every record seen");
    end

    // RECORDS
    typedef struct {
        int port; int length; logic [63:0] stamp;
        int cells []; int fill_from;          // first record payload byte that is filler, -1 for none
        byte bytes [];
        int number; bit previous_error;
    } record_t;

    record_t expected [$];
    int      next_sequence = 0;
    bit      error_pending = 0;     // the next record carries the previous-record-error bit

    // BUFFER AND LINK TABLE CONTENTS
    logic [127:0] buffer [CELLS*4];
    logic [10:0]  link [CELLS];
    bit           broken [CELLS];   // link of this cell reads as a double-bit error
    bit           in_use [CELLS];
    int           pool [$];
    int           live_cells [int]; // cell -> words still to be read before it may be freed
    int           unreached [int];  // cells that must never be read or freed
    int           last_cells [int]; // last cell of each record in flight, never walked

    // RELEASE QUEUE MODEL
    // The head moves DRIVE_DELAY after the edge that pops it, as a registered output would,
    // because Verilator lets an always block on the edge change the queue before the flip-flops of
    // that edge have sampled release_valid and release_data.
    localparam realtime DRIVE_DELAY = 1ns;

    logic [91:0] release_queue [$];
    assign release_valid = release_queue.size() > 0;
    assign release_data = release_queue.size() > 0 ? release_queue[0] : 92'd0;
    always @(posedge clk) if (release_pop) begin
        check(c_complete, release_queue.size() > 0, "pop of an empty release queue");
        #(DRIVE_DELAY);
        void'(release_queue.pop_front());
    end

    // Builds a frame in free cells and queues its descriptor. cut_at > 0 breaks the link into that cell.
    task automatic make_record(input int port, input int length, input int cut_at);
        record_t r;
        int cells = (length + 63) / 64;
        r.port = port;
        r.length = length;
        r.stamp = {32'($urandom), 32'($urandom)};
        r.fill_from = cut_at > 0 ? 64 * cut_at : -1;
        r.bytes = new[length];
        foreach (r.bytes[i])
            r.bytes[i] = byte'($urandom());
        r.cells = new[cells];
        for (int i = 0; i < cells; i++) begin
            int k = $urandom_range(pool.size() - 1);
            r.cells[i] = pool[k];
            pool.delete(k);
            in_use[r.cells[i]] = 1;
            broken[r.cells[i]] = 0;
        end
        for (int i = 0; i < cells; i++) begin
            for (int w = 0; w < 4; w++) begin
                logic [127:0] data = 0;
                for (int b = 0; b < 16; b++)
                    if (64 * i + 16 * w + b < length)
                        data[8*b +: 8] = r.bytes[64 * i + 16 * w + b];
                buffer[{11'(r.cells[i]), 2'(w)}] = data;
            end
            if (i + 1 < cells)
                link[r.cells[i]] = 11'(r.cells[i + 1]);
        end
        last_cells[r.cells[cells - 1]] = 1;
        if (cut_at > 0) begin
            broken[r.cells[cut_at - 1]] = 1;
            for (int i = cut_at; i < cells; i++)
                unreached[r.cells[i]] = 1;
        end
        expected.push_back(r);
        release_queue.push_back({3'(port), 14'(length), 11'(r.cells[0]), r.stamp});
    endtask

    // BUFFER READ MODEL
    // A read issued in cycle t returns in cycle t + RD_LATENCY. Returned words are counted against
    // their cell before the free monitor looks at it, in the same block.
    logic [12:0] read_line [RD_LATENCY-1];
    bit          read_valid_line [RD_LATENCY-1];
    logic [10:0] returning_cell;
    int          parity_inject = 0;        // reads left until a parity error is returned
    int          parity_seen = 0;
    int          parity_given = 0;

    always @(posedge clk) begin
        int c;

        // words returning this cycle, then the free that may come with them
        if (rd_valid && live_cells.exists(returning_cell))
            live_cells[returning_cell]--;
        if (free_valid && !rst) begin
            c = free_cell;
            check(c_free_once, in_use[c] && live_cells.exists(c),
                  $sformatf("cell %0d freed twice or unknown", c));
            check(c_unreached, !unreached.exists(c), $sformatf("unreached cell %0d freed", c));
            if (live_cells.exists(c)) begin
                check(c_free_after, live_cells[c] <= 0,
                      $sformatf("cell %0d freed with %0d words still out", c, live_cells[c]));
                live_cells.delete(c);
            end
            in_use[c] = 0;
            last_cells.delete(c);
            pool.push_back(c);
        end

        rd_valid <= read_valid_line[RD_LATENCY - 2];
        rd_data <= buffer[read_line[RD_LATENCY - 2]];
        returning_cell <= read_line[RD_LATENCY - 2][12:2];
        rd_parity_error <= 0;
        if (read_valid_line[RD_LATENCY - 2] && parity_inject > 0) begin
            parity_inject--;
            if (parity_inject == 0) begin
                rd_parity_error <= 1;
                parity_given++;
            end
        end

        for (int i = RD_LATENCY - 2; i > 0; i--) begin
            read_line[i] = read_line[i - 1];
            read_valid_line[i] = read_valid_line[i - 1];
        end
        read_line[0] = rd_addr;
        read_valid_line[0] = rd_req && !rst;
        if (rd_req && !rst) begin
            c = rd_addr[12:2];
            check(c_unreached, !unreached.exists(c), $sformatf("read of unreached cell %0d", c));
            check(c_free_after, in_use[c], $sformatf("read of free cell %0d", c));
        end
        if (parity_error)
            parity_seen++;
    end

    // LINK-TABLE MODEL
    int  walk_line_cell [WALK_LATENCY-1];
    bit  walk_line_valid [WALK_LATENCY-1];
    int  hiccup_percent = 20;
    bit  last_hiccup = 0;

    always @(posedge clk) begin
        bit take;
        take = walk_req && walk_ready && !rst;
        if (take) begin
            check(c_walk, in_use[walk_cell] && !unreached.exists(walk_cell)
                          && !last_cells.exists(walk_cell), $sformatf("walk of cell %0d", walk_cell));
        end
        walk_valid <= walk_line_valid[WALK_LATENCY - 2];
        walk_next <= link[walk_line_cell[WALK_LATENCY - 2]];
        walk_uncorrectable <= broken[walk_line_cell[WALK_LATENCY - 2]];
        walk_corrected <= walk_line_valid[WALK_LATENCY - 2] && ($urandom_range(9) == 0);
        for (int i = WALK_LATENCY - 2; i > 0; i--) begin
            walk_line_cell[i] = walk_line_cell[i - 1];
            walk_line_valid[i] = walk_line_valid[i - 1];
        end
        walk_line_cell[0] = walk_cell;
        walk_line_valid[0] = take;
    end

    // walk_ready is low at most one cycle at a time, as the allocator gives it
    always @(negedge clk) begin
        last_hiccup = !walk_ready;
        walk_ready = last_hiccup || ($urandom_range(99) >= hiccup_percent);
    end

    // OUTPUT FIFO MODEL
    logic [143:0] of_queue [$];
    int  drain_percent = 100;
    int  drained_line [SYNC_DELAY];
    int  max_fill = 0;

    always @(posedge clk) begin
        int drained;
        drained = 0;
        if (of_reset) begin
            of_queue.delete();
        end else begin
            if (of_wr) begin
                check(c_overflow, of_queue.size() < OF_DEPTH, "write into a full output FIFO");
                of_queue.push_back(of_data);
            end
            if (of_queue.size() > 0 && $urandom_range(99) < drain_percent) begin
                take_word(of_queue.pop_front());
                drained = 1;
            end
        end
        if (of_queue.size() > max_fill)
            max_fill = of_queue.size();
        for (int i = SYNC_DELAY - 1; i > 0; i--)
            drained_line[i] = drained_line[i - 1];
        drained_line[0] = drained;
        // Free words as the write side sees them: writes at once, reads a few cycles late
        of_free <= of_reset ? 10'd0 : 10'(OF_DEPTH - of_queue.size() - in_line_reads());
    end

    function automatic int in_line_reads();
        int n = 0;
        for (int i = 0; i < SYNC_DELAY - 1; i++)
            n += drained_line[i];
        return n;
    endfunction

    // RECORD CHECKER
    logic [63:0] words [$];         // link words of the record being received
    bit          in_record = 0;
    int          records_seen = 0;
    bit          reset_since = 0;   // an output FIFO reset happened since the last header

    task automatic take_word(input logic [143:0] w);
        check(c_flags, w[143:131] == 0, "reserved bits set");
        if (w[129]) begin
            check(c_flags, !in_record, "header inside a record");
            words.delete();
            in_record = 1;
        end else if (reset_since) begin
            check(c_of_reset, in_record, "rest of a cut record written after the reset");
        end else begin
            check(c_flags, in_record, "payload word outside a record");
        end
        if (!in_record)
            return;
        words.push_back(w[63:0]);
        if (w[128])
            words.push_back(w[127:64]);
        else
            check(c_flags, w[130], "upper half invalid before the last word");
        if (w[130]) begin
            compare_record();
            in_record = 0;
        end
    endtask

    task automatic compare_record();
        record_t r;
        logic [63:0] w0;
        int seq;
        w0 = words[0];
        seq = w0[63:48];
        // Records lost to an output FIFO reset leave gaps in the sequence
        while (reset_since && expected.size() > 0 && expected[0].number != seq)
            void'(expected.pop_front());
        reset_since = 0;
        if (expected.size() == 0) begin
            check(c_complete, 0, "record not expected");
            return;
        end
        r = expected.pop_front();
        records_seen++;
        check(c_header, w0[15:0] == 16'hC35A && w0[18:16] == r.port && w0[20] == 0
                        && w0[31:21] == 2 + (r.length + 7) / 8 && w0[45:32] == r.length
                        && w0[47:46] == 0 && words[1] == r.stamp,
              $sformatf("header %h %h for port %0d length %0d", w0, words[1], r.port, r.length));
        check(c_sequence, seq == r.number, $sformatf("sequence %0d expected %0d", seq, r.number));
        check(c_prev_error, w0[19] == r.previous_error, $sformatf("previous error %0b expected %0b",
                                                                w0[19], r.previous_error));
        check(c_flags, words.size() == 2 + (r.length + 7) / 8, $sformatf("%0d words for length %0d",
                                                                        words.size(), r.length));
        for (int i = 0; i < 8 * (words.size() - 2); i++) begin
            logic [7:0] got = words[2 + i / 8][8 * (i % 8) +: 8];
            logic [7:0] want;
            if (r.fill_from >= 0 && i >= r.fill_from)
                want = 8'hE7;
            else
                want = i < r.length ? r.bytes[i] : 8'h00;
            if (r.fill_from >= 0 && i >= r.fill_from)
                check(c_filler, got == want, $sformatf("byte %0d is %h", i, got));
            else
                check(c_payload, got == want, $sformatf("byte %0d is %h, expected %h", i, got, want));
        end
    endtask

    // Sequence and previous-error bits are fixed in release order
    task automatic queue_record(input int port, input int length, input int cut_at);
        make_record(port, length, cut_at);
        expected[$].number = next_sequence & 16'hFFFF;
        expected[$].previous_error = error_pending;
        error_pending = (cut_at > 0);
        next_sequence++;
        for (int i = 0; i < expected[$].cells.size(); i++)
            if (cut_at <= 0 || i < cut_at)
                live_cells[expected[$].cells[i]] = (i < expected[$].cells.size() - 1)
                    ? 4 : ((length - 64 * i) + 15) / 16;
    endtask

    // TASKS AND FUNCTIONS
    int cycle = 0;
    always @(posedge clk) cycle++;

    task automatic cycles(input int n);
        repeat (n) @(negedge clk);
    endtask

    task automatic wait_done(input int limit);
        while ((expected.size() > 0 || release_queue.size() > 0 || live_cells.size() > 0)
               && limit > 0) begin
            @(negedge clk);
            limit--;
        end
        cycles(20);
    endtask

    int first_read, last_read, reads;
    always @(posedge clk) if (rd_req) begin
        if (reads == 0)
            first_read = cycle;
        last_read = cycle;
        reads++;
    end

    initial begin
        void'($urandom(SEED));
        for (int c = 0; c < CELLS; c++) begin
            pool.push_back(c);
            in_use[c] = 0;
            broken[c] = 0;
            link[c] = 0;
        end
        for (int i = 0; i < RD_LATENCY - 1; i++)
            read_valid_line[i] = 0;
        for (int i = 0; i < WALK_LATENCY - 1; i++)
            walk_line_valid[i] = 0;
        for (int i = 0; i < SYNC_DELAY; i++)
            drained_line[i] = 0;
        cycles(4);
        rst = 1'b0;
        cycles(4);

        // JUMBO READ RATE, WALK HICCUPS INCLUDED
        reads = 0;
        queue_record(0, 9000, 0);
        wait_done(5000);
        $display("9,000-byte record: %0d reads in %0d cycles", reads, last_read - first_read + 1);
        check(c_rate, reads == 563 && last_read - first_read + 1 == 563,
              $sformatf("%0d reads over %0d cycles", reads, last_read - first_read + 1));

        // 64-BYTE RECORDS BACK TO BACK: one header and four reads each
        reads = 0;
        for (int i = 0; i < 50; i++)
            queue_record(i % 8, 64, 0);
        wait_done(5000);
        $display("50 records of 64 bytes: reads from cycle %0d to %0d", first_read, last_read);
        check(c_back_to_back, last_read - first_read + 1 == 50 * 5 - 1,
              $sformatf("%0d cycles for 50 records", last_read - first_read + 1));

        // SHAPES, SLOW OUTPUT, ALL LENGTHS
        drain_percent = 40;
        for (int length = 64; length <= 300; length++)
            queue_record(length % 8, length, 0);
        wait_done(100000);
        $display("largest output FIFO fill %0d words", max_fill);
        drain_percent = 100;

        // DOUBLE-BIT ERRORS: in a jumbo, in the first link, in the last link
        queue_record(3, 9000, 70);
        queue_record(4, 200, 0);
        queue_record(5, 129, 1);
        queue_record(6, 129, 2);
        queue_record(7, 64, 0);
        wait_done(20000);
        check(c_unreached, unreached.size() == 141 - 70 + 2 + 1, $sformatf("%0d unreached", unreached.size()));

        // OUTPUT FIFO STALLS WITH A FULL FIFO
        drain_percent = 0;
        queue_record(1, 9000, 0);
        queue_record(2, 3000, 0);
        cycles(3000);
        check(c_overflow, of_queue.size() == OF_DEPTH, $sformatf("FIFO holds %0d while blocked",
                                                                of_queue.size()));
        drain_percent = 83;
        wait_done(20000);

        // PARITY ERROR
        parity_inject = 7;
        queue_record(0, 500, 0);
        wait_done(5000);
        check(c_parity, parity_seen == parity_given && parity_given == 1, "parity event");

        // OUTPUT FIFO RESET IN THE MIDDLE OF A RECORD
        drain_percent = 50;
        for (int round = 0; round < 3; round++) begin
            int before_seen;
            queue_record(2, 9000, 0);
            queue_record(3, 1000, 0);
            queue_record(4, 100, 0);
            cycles(200 + round * 150);
            before_seen = records_seen;
            @(negedge clk);
            of_reset = 1;
            reset_since = 1;
            in_record = 0;
            cycles(8);
            of_reset = 0;
            wait_done(40000);
            check(c_of_reset, live_cells.size() == 0 && expected.size() == 0 && records_seen > before_seen,
                  $sformatf("round %0d: %0d cells not freed, %0d records not seen", round,
                            live_cells.size(), expected.size()));
        end
        drain_percent = 100;

        // FLUSH IN THE MIDDLE OF A RECORD
        // Words read before the flush are real, every later word is filler.
        begin
            int touched;
            int before_seen;
            touched = 0;
            before_seen = records_seen;
            reads = 0;
            queue_record(6, 9000, 0);
            queue_record(3, 200, 0);
            cycles(150);
            @(negedge clk);
            check(c_flush_waiting, release_queue.size() == 0 && flush_waiting == 0,
                  "second record not waiting in reassembly");
            flush = 1;
            enable = 0;
            expected[0].fill_from = 16 * reads;
            @(negedge clk);
            flush = 0;
            // the waiting descriptor of port 3 is dropped and counted for one cycle
            check(c_flush_waiting, flush_waiting == 8'b0000_1000,
                  $sformatf("flush_waiting %b", flush_waiting));
            expected.delete(1);
            next_sequence--;
            @(negedge clk);
            check(c_flush_waiting, flush_waiting == 0, "flush_waiting longer than one cycle");
            repeat (2000) begin
                @(posedge clk);
                if (free_valid || walk_req || rd_req)
                    touched++;
            end
            check(c_flush, touched == 0, $sformatf("%0d frees, walks or reads after the flush", touched));
            check(c_flush, records_seen == before_seen + 1 && expected.size() == 0,
                  "flushed record not completed");
            // the flush gives every cell back
            foreach (live_cells[c]) begin
                in_use[c] = 0;
                last_cells.delete(c);
                pool.push_back(c);
            end
            live_cells.delete();
            @(negedge clk);
            enable = 1;
        end
        queue_record(1, 300, 0);
        wait_done(5000);

        check(c_complete, expected.size() == 0 && release_queue.size() == 0,
              $sformatf("%0d records never seen", expected.size()));
        check(c_free_once, live_cells.size() == 0, $sformatf("%0d cells never freed", live_cells.size()));
        report();
    end

endmodule

`default_nettype wire
