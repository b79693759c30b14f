// Reassembly: walks each released chain and writes its record into the output FIFO.
`default_nettype none

module reassembly #(
    parameter RD_LATENCY = 6
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,         // frees are taken only while the free list is live
    input  wire         flush,

    input  wire         release_valid,
    input  wire [91:0]  release_data,   // {port, length, first cell, stamp}
    output wire         release_pop,

    output wire         rd_req,
    output wire [12:0]  rd_addr,
    input  wire         rd_valid,
    input  wire [127:0] rd_data,
    input  wire         rd_parity_error,

    output wire         walk_req,
    output wire [10:0]  walk_cell,
    input  wire         walk_ready,
    input  wire         walk_valid,
    input  wire [10:0]  walk_next,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         walk_corrected,     // counted by the allocator
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         walk_uncorrectable,

    output wire         free_valid,
    output wire [10:0]  free_cell,

    output wire         of_wr,
    output wire [143:0] of_data,
    input  wire [9:0]   of_free,
    input  wire         of_reset,

    output reg          parity_error,
    output reg  [7:0]   flush_waiting   // the next descriptor a flush threw away, by port
);

    localparam [15:0]  SYNC = 16'hC35A;
    localparam [127:0] FILLER = {16{8'hE7}};
    localparam SLOT = 18;           // {cell, free, tag, upper, last, filler, header, valid}

    // NEXT DESCRIPTOR
    // The next released descriptor waits here with its sizes worked out, so starting a record
    // depends on registers only and not on the release queue.

    // Each size is one carry chain from the queue word. The record's link words, header
    // included, are the length in 8-byte words plus two.
    wire [13:0] release_length = release_data[88:75];
    wire        release_partial = |release_length[2:0];

    reg         next_ready;
    reg [2:0]   new_port;
    reg [13:0]  new_length;
    reg [10:0]  new_first;
    reg [63:0]  new_stamp;
    reg [9:0]   new_words;
    reg [7:0]   new_walks;          // cells less one
    reg         new_upper_last;
    reg [10:0]  new_record_words;
    wire        start;

    assign release_pop = release_valid & (~next_ready | start);

    // A flush drops the descriptor waiting here and lets the record in progress finish with filler
    always @(posedge clk)
        flush_waiting <= (flush & ~rst & next_ready) ? 8'd1 << new_port : 8'd0;

    always @(posedge clk)
        if (rst | flush)
            next_ready <= 1'b0;
        else if (release_pop)
            next_ready <= 1'b1;
        else if (start)
            next_ready <= 1'b0;

    always @(posedge clk)
        if (release_pop) begin
            new_port <= release_data[91:89];
            new_length <= release_length;
            new_first <= release_data[74:64];
            new_stamp <= release_data[63:0];
            new_words <= release_length[13:4] + {9'd0, |release_length[3:0]};
            new_walks <= release_length[13:6] - {7'd0, ~|release_length[5:0]};
            new_upper_last <= ~(release_length[3] ^ release_partial);
            new_record_words <= release_length[13:3] + {9'd0, 1'b1, release_partial};
        end

    // RECORD STATE

    reg [9:0]   words_left;         // payload buffer words still to issue
    reg [1:0]   word_index;
    reg         upper_last;         // the last payload word carries two link words
    reg [7:0]   walks_left;
    reg         tag;
    reg [15:0]  sequence_number;
    reg         previous_error;
    reg [127:0] header [0:1];       // one a record tag, so two records can overlap in the line
    reg [1:0]   header_in_line;

    reg [10:0]  chain [0:3];        // known cells of the chain, a ring
    reg [1:0]   chain_read;         // the cell being read
    reg [1:0]   chain_write;        // where the next answer goes
    reg [1:0]   chain_count;
    reg         chain_cut;          // a link after the last known cell read as a double-bit error
    reg         walk_waiting;
    reg         walk_counted;       // a walk left last cycle, taken off walks_left now
    reg         flushing;

    reg [4:0]   outstanding;        // issued, not yet out of the read pipeline
    reg [1:0]   live;
    reg [1:0]   cut;

    reg  busy;                      // words_left is not zero
    // The room for one more word is registered from the cycle before, less a word issued then.
    // It can only understate the room, because the free words never fall by more than the words
    // written, and each word written leaves the count of words in flight.
    reg  room;
    wire cut_now = cut[tag] | of_reset;
    wire filler = flushing | (chain_cut & (chain_count == 2'd0));

    // ISSUE

    assign start = ~busy & next_ready & ~of_reset & ~walk_waiting & ~header_in_line[~tag] & room
                 & ~flush & ~rst;
    wire issue = busy & (filler | (chain_count != 2'd0)) & (room | cut_now) & ~flush & ~rst;
    wire cell_done = issue & ((word_index == 2'd3) | (words_left == 10'd1));
    wire advance = cell_done & (words_left != 10'd1) & ~filler;

    wire [10:0] current_cell = chain[chain_read];

    assign rd_req = issue & ~filler;
    assign rd_addr = {current_cell, word_index};

    // CHAIN WALK
    // The next walk leaves in the cycle the previous answer arrives, so the walk runs ahead of the
    // reads by up to two cells and a refused walk cycle costs no read.

    wire answer = walk_valid & walk_waiting & ~flushing;
    wire answer_good = answer & ~walk_uncorrectable;
    wire [1:0] kept = chain_count - {1'b0, advance};

    // The answer enters the walk request at its last gate, and the walk cell is chosen from
    // registers alone, because both go straight on to the link-table read address. The ring must
    // hold a cell to walk from and must keep room for the answer of the walk.
    wire walk_first = start & (new_walks != 8'd0);
    wire walk_allowed = busy & ~flushing & ~chain_cut & (walks_left != 8'd0) & ~flush;
    wire walk_room = walk_waiting ? ~walk_uncorrectable & (chain_count != 2'd2)
                                  : (chain_count != 2'd0) & (chain_count != 2'd3);
    wire walk_on = walk_allowed & (~walk_waiting | answer) & walk_room;
    assign walk_req = walk_first | walk_on;
    assign walk_cell = walk_waiting ? walk_next : busy ? chain[chain_write - 2'd1] : new_first;
    wire walk_taken = walk_req & walk_ready;

    always @(posedge clk)
        if (rst) begin
            words_left <= 10'd0;
            busy <= 1'b0;
            walks_left <= 8'd0;
            tag <= 1'b0;
            sequence_number <= 16'd0;
            previous_error <= 1'b0;
            chain_count <= 2'd0;
            chain_read <= 2'd0;
            chain_write <= 2'd0;
            chain_cut <= 1'b0;
            walk_waiting <= 1'b0;
            walk_counted <= 1'b0;
            flushing <= 1'b0;
        end else begin
            if (start) begin
                words_left <= new_words;
                busy <= new_words != 10'd0;
                word_index <= 2'd0;
                upper_last <= new_upper_last;
                walks_left <= new_walks;
                tag <= ~tag;
                sequence_number <= sequence_number + 16'd1;
                header[~tag] <= {new_stamp, sequence_number, 2'b00, new_length, new_record_words,
                                 1'b0, previous_error, new_port, SYNC};
                chain[0] <= new_first;
                chain_read <= 2'd0;
                chain_write <= 2'd1;
                chain_count <= 2'd1;
                chain_cut <= 1'b0;
                flushing <= 1'b0;
            end else begin
                if (issue) begin
                    words_left <= words_left - 10'd1;
                    busy <= words_left != 10'd1;
                    word_index <= word_index + 2'd1;
                end
                if (walk_counted)
                    walks_left <= walks_left - 8'd1;

                if (advance)
                    chain_read <= chain_read + 2'd1;
                if (answer_good) begin
                    chain[chain_write] <= walk_next;
                    chain_write <= chain_write + 2'd1;
                end
                chain_count <= kept + {1'b0, answer_good};
                if (answer & walk_uncorrectable)
                    chain_cut <= 1'b1;
                if (flush & busy)
                    flushing <= 1'b1;
            end

            if (start)
                previous_error <= 1'b0;
            else if (answer & walk_uncorrectable)
                previous_error <= 1'b1;

            // An answer takes three cycles, so walks_left is always up to date when it is next used.
            walk_counted <= walk_taken;
            if (walk_taken)
                walk_waiting <= 1'b1;
            else if (walk_valid)
                walk_waiting <= 1'b0;
        end

    // READ PIPELINE

    reg [SLOT-1:0] line [0:RD_LATENCY-1];

    wire [SLOT-1:0] slot_in = start ?
        {11'd0, 1'b0, ~tag, 1'b1, new_words == 10'd0, 1'b0, 1'b1, 1'b1} :
        {current_cell, cell_done & ~filler, tag, (words_left == 10'd1) ? upper_last : 1'b1,
         words_left == 10'd1, filler, 1'b0, issue};

    integer k;
    always @(posedge clk)
        if (rst) begin
            for (k = 0; k < RD_LATENCY; k = k + 1)
                line[k] <= {SLOT{1'b0}};
        end else begin
            line[0] <= slot_in;
            for (k = 1; k < RD_LATENCY; k = k + 1)
                line[k] <= line[k-1];
        end

    wire [SLOT-1:0] slot = line[RD_LATENCY-1];
    wire        slot_valid = slot[0];
    wire        slot_header = slot[1];
    wire        slot_filler = slot[2];
    wire        slot_last = slot[3];
    wire        slot_upper = slot[4];
    wire        slot_tag = slot[5];
    wire        slot_free = slot[6];
    wire [10:0] slot_cell = slot[17:7];

    // OUTPUT

    wire [127:0] word = slot_header ? header[slot_tag] : slot_filler ? FILLER : rd_data;

    assign of_wr = slot_valid & ~of_reset & ~cut[slot_tag];
    assign of_data = {13'd0, slot_last, slot_header, slot_upper, word};
    assign free_valid = slot_valid & slot_free & enable;
    assign free_cell = slot_cell;

    wire issued = start | issue;
    wire room_now = ({1'b0, of_free} > {6'd0, outstanding});
    wire room_after_issue = ({1'b0, of_free} > {5'd0, outstanding} + 11'd1);

    always @(posedge clk)
        room <= ~rst & (issued ? room_after_issue : room_now);
    integer t;

    always @(posedge clk)
        if (rst) begin
            outstanding <= 5'd0;
            header_in_line <= 2'b00;
            live <= 2'b00;
            cut <= 2'b00;
        end else begin
            outstanding <= outstanding + {4'd0, issued} - {4'd0, slot_valid};

            for (t = 0; t < 2; t = t + 1)
                if (start && t == {31'd0, ~tag})
                    header_in_line[t] <= 1'b1;
                else if (slot_valid && slot_header && t == {31'd0, slot_tag})
                    header_in_line[t] <= 1'b0;

            // A record that has anything left to write when the output FIFO is reset is cut,
            // and the rest of it is read and freed but never written.
            for (t = 0; t < 2; t = t + 1) begin
                if (start && t == {31'd0, ~tag}) begin
                    live[t] <= 1'b1;
                    cut[t] <= 1'b0;
                end else begin
                    if (slot_valid && slot_last && t == {31'd0, slot_tag})
                        live[t] <= 1'b0;
                    if (of_reset && live[t])
                        cut[t] <= 1'b1;
                end
            end
        end

    // EVENTS

    always @(posedge clk)
        parity_error <= ~rst & rd_valid & rd_parity_error;

endmodule

`default_nettype wire
