// Count properties of the output FIFO with its write pointer decoded over two read cycles.
`default_nettype none

module fifo_count_proof #(
    parameter PROPERTY = 0,             // 1 count never overstates, 2 count covers a shown word,
                                        // 3 covers of the count's margin
    parameter FIRST = 0,                // lemmas FIRST to LAST are asserted
    parameter LAST = 22,
    parameter LEMMAS = 1,               // 0 leaves out every lemma
    parameter LATER_RESETS = 0,         // 1 lets either reset rise again at any time
    parameter COUNT_STAGE = 1           // 0 for the one-cycle decode, property runs only
) (
    input wire wr_clk,
    input wire wr_rst,
    input wire wr_en,
    input wire rd_clk,
    input wire rd_rst,
    input wire rd_en
);

    localparam A = 9;
    localparam [A:0] DEPTH = 1 << A;

    function [A:0] gray;
        input [A:0] value;
        gray = value ^ (value >> 1);
    endfunction

    wire [A:0]  wr_free;
    wire        wr_in_reset;
    wire [35:0] rd_data;
    wire        rd_valid;
    wire [A:0]  rd_count;
    wire        rd_in_reset;

    // The data path only reaches the EBR, which is read as a black box
    async_fifo #(.WIDTH(36), .DEPTH_LOG2(A), .OUTPUT_REGISTER(1), .COUNT_STAGE(COUNT_STAGE)) fifo (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(36'd0),
        .wr_free(wr_free), .wr_in_reset(wr_in_reset),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(rd_data),
        .rd_valid(rd_valid), .rd_count(rd_count), .rd_in_reset(rd_in_reset));

    fifo_proof_resets #(.LATER_RESETS(LATER_RESETS)) resets (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .rd_clk(rd_clk), .rd_rst(rd_rst));

    // WORDS ACCEPTED AND TAKEN
    // Each side counts from the end of its own hold, and both sides leave the first reset empty
    reg  [A+1:0] written;
    reg  [A+1:0] taken;
    wire         accepted = wr_en && wr_free != 0 && !wr_in_reset;
    wire         removed = rd_en && rd_valid;
    wire [A+1:0] stored = written - taken;

    always @(posedge wr_clk or posedge wr_in_reset)
        if (wr_in_reset)
            written <= 0;
        else if (accepted)
            written <= written + 1'b1;

    always @(posedge rd_clk or posedge rd_in_reset)
        if (rd_in_reset)
            taken <= 0;
        else if (removed)
            taken <= taken + 1'b1;

    // INTERNAL STATE
    // These wires are driven from the flattened FIFO by the proof script and kept for it.
    (* keep *) wire [A:0]      wr_ptr;
    (* keep *) wire [A:0]      wr_gray;
    (* keep *) wire [A:0]      rd_ptr_seen;
    (* keep *) wire [A:0]      wr_room;
    (* keep *) wire            wr_has_room;
    (* keep *) wire [2*A+1:0]  rd_sync;         // write side's copy of rd_gray, output stage low
    (* keep *) wire [A:0]      rd_gray;
    (* keep *) wire [A:0]      rd_ptr_plus;
    (* keep *) wire [A:0]      rd_gray_plus;
    (* keep *) wire            ram_ready;
    (* keep *) wire [A:0]      wr_ptr_seen;
    (* keep *) wire [A:0]      wr_ptr_now;      // part_seen decoded
    (* keep *) wire [A:0]      out_ptr;
    (* keep *) wire [A:0]      count_base;
    (* keep *) wire [A:0]      count_less;
    (* keep *) wire            array_valid;
    (* keep *) wire            mid_valid;
    (* keep *) wire [2*A+1:0]  wr_sync;         // read side's copy of wr_gray, output stage low
    (* keep *) wire            write_caught;    // read reset caught on the write side
    (* keep *) wire [1:0]      write_seen;
    (* keep *) wire            write_waiting;
    (* keep *) wire [1:0]      write_hold_seen; // read side's held flag, synchronized
    (* keep *) wire            read_caught;
    (* keep *) wire [1:0]      read_seen;
    (* keep *) wire            read_waiting;
    (* keep *) wire [1:0]      read_hold_seen;

    // The held-flag logic has flops without a reset. They start as a first reset of a few edges
    // of each clock leaves them, as the device's power-up would.
    always @*
        if ($initstate)
            assume (write_seen == 2'b11 && write_hold_seen == 2'b11 &&
                    read_seen == 2'b11 && read_hold_seen == 2'b11);

    // POINTERS IN FLIGHT
    // Binary copies of the pointers that each synchronizer and the staged decode hold, so the
    // lemmas compare pointers and never decode a Gray code themselves.
    wire [A:0] loaded = rd_ptr_plus - 1'b1;
    reg  [A:0] wr_first;
    reg  [A:0] wr_second;
    reg  [A:0] wr_part;
    reg  [A:0] rd_first;
    reg  [A:0] rd_second;
    reg  [A:0] rd_decoded;

    always @(posedge rd_clk or posedge rd_in_reset)
        if (rd_in_reset) begin
            wr_first <= 0;
            wr_second <= 0;
            wr_part <= 0;
        end else begin
            wr_first <= wr_ptr;
            wr_second <= wr_first;
            wr_part <= wr_second;
        end

    always @(posedge wr_clk or posedge wr_in_reset)
        if (wr_in_reset) begin
            rd_first <= 0;
            rd_second <= 0;
            rd_decoded <= 0;
        end else begin
            rd_first <= loaded;
            rd_second <= rd_first;
            rd_decoded <= rd_second;
        end

    // LEMMAS
    // Pointers are compared as distances, read-side ones from out_ptr and write-side ones back
    // from wr_ptr, so no comparison wraps.
    wire [A:0] ahead_loaded = loaded - out_ptr;
    wire [A:0] ahead_seen = wr_ptr_seen - out_ptr;
    wire [A:0] ahead_part = wr_part - out_ptr;
    wire [A:0] ahead_second = wr_second - out_ptr;
    wire [A:0] ahead_first = wr_first - out_ptr;
    wire [A:0] ahead_written = wr_ptr - out_ptr;
    wire [A:0] behind_loaded = wr_ptr - loaded;
    wire [A:0] behind_first = wr_ptr - rd_first;
    wire [A:0] behind_second = wr_ptr - rd_second;
    wire [A:0] behind_seen = wr_ptr - rd_ptr_seen;
    wire [1:0] pipeline = array_valid + mid_valid + rd_valid;

    // Every lemma is one bit, numbered in the order in which the steps below prove them
    wire [22:0] lemma;

    // Held flags after the first reset, the only one covered by the lemmas. The other side's reset
    // drains through the caught and seen flops in order, and a side out of its hold stays out.
    assign lemma[0] = !(wr_rst || rd_rst) || (wr_in_reset && rd_in_reset);
    assign lemma[1] = (!write_caught || write_seen[0]) && (!write_seen[0] || write_seen[1]);
    assign lemma[2] = (!read_caught || read_seen[0]) && (!read_seen[0] || read_seen[1]);
    assign lemma[3] = wr_in_reset || (!write_caught && write_seen == 0 && !write_waiting);
    assign lemma[4] = rd_in_reset || (!read_caught && read_seen == 0 && !read_waiting);
    assign lemma[5] = !wr_in_reset || (out_ptr == 0 && taken == 0);

    // Gray codes and the staged decode
    assign lemma[6] = wr_gray == gray(wr_ptr);
    assign lemma[7] = rd_gray == gray(loaded) && rd_gray_plus == gray(rd_ptr_plus);
    assign lemma[8] = wr_sync == {gray(wr_first), gray(wr_second)};
    assign lemma[9] = rd_sync == {gray(rd_first), gray(rd_second)};
    assign lemma[10] = wr_ptr_now == wr_part && rd_ptr_seen == rd_decoded;

    // Output pipeline
    assign lemma[11] = ahead_loaded == pipeline;
    assign lemma[12] = ram_ready == (loaded != wr_part);
    assign lemma[13] = count_less == count_base - 1'b1;

    // Read side's view of the write pointer
    assign lemma[14] = ahead_loaded <= ahead_seen && ahead_seen <= ahead_part;
    assign lemma[15] = ahead_part <= ahead_second && ahead_second <= ahead_first;
    assign lemma[16] = ahead_first <= ahead_written && ahead_written <= DEPTH + 3;

    // Count
    assign lemma[17] = rd_valid <= rd_count && rd_count <= count_base;
    assign lemma[18] = rd_valid + mid_valid <= count_base && count_base <= ahead_seen;

    // Write side's view of the read pointer
    assign lemma[19] = wr_room <= DEPTH && wr_has_room == (wr_room != 0);
    assign lemma[20] = behind_loaded <= behind_first && behind_first <= behind_second;
    assign lemma[21] = behind_second <= behind_seen && behind_seen <= DEPTH - wr_room;

    // Words accepted and taken
    assign lemma[22] = stored == {1'b0, ahead_written};

    // INDUCTION STEPS
    // One solver call for every lemma at once does not finish, so each step asserts a few of them.
    // Lemmas proved in earlier steps are assumed in the checked cycle too, and later ones only in
    // the cycles before it. The base case asserts them all from the first reset with no
    // assumption, so together the steps make one induction.
    localparam [22:0] EARLIER = (23'd1 << FIRST) - 1'b1;
    localparam [22:0] CHECKED = ((23'd2 << LAST) - 1'b1) & ~EARLIER;
    localparam [22:0] LATER = ~(EARLIER | CHECKED);

    reg [22:0] lemma_before;

    always @($global_clock)
        lemma_before <= lemma;

    always @*
        if (LEMMAS) begin
            assume (&(lemma | ~EARLIER));
            assume (&(lemma_before | ~LATER));
        end

    always @*
        if (LEMMAS) begin
            if (CHECKED[0]) held_in_reset: assert (lemma[0]);
            if (CHECKED[1]) write_drain: assert (lemma[1]);
            if (CHECKED[2]) read_drain: assert (lemma[2]);
            if (CHECKED[3]) write_left: assert (lemma[3]);
            if (CHECKED[4]) read_left: assert (lemma[4]);
            if (CHECKED[5]) none_taken: assert (lemma[5]);
            if (CHECKED[6]) wr_gray_code: assert (lemma[6]);
            if (CHECKED[7]) rd_gray_code: assert (lemma[7]);
            if (CHECKED[8]) wr_sync_codes: assert (lemma[8]);
            if (CHECKED[9]) rd_sync_codes: assert (lemma[9]);
            if (CHECKED[10]) decode_exact: assert (lemma[10]);
            if (CHECKED[11]) pipeline_words: assert (lemma[11]);
            if (CHECKED[12]) ram_ready_exact: assert (lemma[12]);
            if (CHECKED[13]) count_less_exact: assert (lemma[13]);
            if (CHECKED[14]) seen_order: assert (lemma[14]);
            if (CHECKED[15]) sync_order: assert (lemma[15]);
            if (CHECKED[16]) written_order: assert (lemma[16]);
            if (CHECKED[17]) count_covers_shown: assert (lemma[17]);
            if (CHECKED[18]) base_covers_output: assert (lemma[18]);
            if (CHECKED[19]) room_exact: assert (lemma[19]);
            if (CHECKED[20]) room_view_order: assert (lemma[20]);
            if (CHECKED[21]) room_seen_order: assert (lemma[21]);
            if (CHECKED[22]) words_stored: assert (lemma[22]);
        end

    // PROPERTIES
    // The FIFO holds up to DEPTH words in the EBR and three more in the output pipeline, because
    // the write side frees a row when it is loaded, not when its word is taken.
    always @* begin
        if (PROPERTY == 1 && !wr_in_reset && !rd_in_reset)
            never_overstates: assert (stored <= DEPTH + 3 && rd_count <= stored);
        if (PROPERTY == 2)
            covers_shown: assert (!rd_valid || rd_count != 0);
    end

    // MARGIN
    // The count reaches a word on the read edge that shows it, and does not yet hold the word
    // waiting in the output register behind it.
    reg [A:0] count_before;
    reg       valid_before;

    always @(posedge rd_clk or posedge rd_in_reset)
        if (rd_in_reset) begin
            count_before <= 0;
            valid_before <= 1'b0;
        end else begin
            count_before <= rd_count;
            valid_before <= rd_valid;
        end

    always @*
        if (PROPERTY == 3) begin
            arrive_together: cover (rd_valid && !valid_before && count_before == 0 && rd_count == 1);
            next_uncounted: cover (rd_valid && mid_valid && rd_count == 1);
        end

endmodule

// Miter of the staged and the one-cycle write pointer decode on the same inputs.
module fifo_stage_miter (
    input wire wr_clk,
    input wire wr_rst,
    input wire wr_en,
    input wire rd_clk,
    input wire rd_rst,
    input wire rd_en
);

    localparam A = 9;

    wire [A:0]  staged_wr_free;
    wire        staged_wr_in_reset;
    wire [35:0] staged_rd_data;
    wire        staged_rd_valid;
    wire [A:0]  staged_rd_count;
    wire        staged_rd_in_reset;

    async_fifo #(.WIDTH(36), .DEPTH_LOG2(A), .OUTPUT_REGISTER(1), .COUNT_STAGE(1)) staged (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(36'd0),
        .wr_free(staged_wr_free), .wr_in_reset(staged_wr_in_reset),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(staged_rd_data),
        .rd_valid(staged_rd_valid), .rd_count(staged_rd_count), .rd_in_reset(staged_rd_in_reset));

    wire [A:0]  direct_wr_free;
    wire        direct_wr_in_reset;
    wire [35:0] direct_rd_data;
    wire        direct_rd_valid;
    wire [A:0]  direct_rd_count;
    wire        direct_rd_in_reset;

    async_fifo #(.WIDTH(36), .DEPTH_LOG2(A), .OUTPUT_REGISTER(1), .COUNT_STAGE(0)) direct (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(36'd0),
        .wr_free(direct_wr_free), .wr_in_reset(direct_wr_in_reset),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(direct_rd_data),
        .rd_valid(direct_rd_valid), .rd_count(direct_rd_count), .rd_in_reset(direct_rd_in_reset));

    fifo_proof_resets #(.LATER_RESETS(1)) resets (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .rd_clk(rd_clk), .rd_rst(rd_rst));

    // ONE-CYCLE COUNT AT THE LAST READ EDGE
    reg [A:0] direct_before;
    reg       take_before;

    always @(posedge rd_clk or posedge direct_rd_in_reset)
        if (direct_rd_in_reset) begin
            direct_before <= 0;
            take_before <= 1'b0;
        end else begin
            direct_before <= direct_rd_count;
            take_before <= rd_en && direct_rd_valid;
        end

    // PROPERTIES
    always @* begin
        rd_valid_equal: assert (staged_rd_valid == direct_rd_valid);
        wr_free_equal: assert (staged_wr_free == direct_wr_free);
        wr_in_reset_equal: assert (staged_wr_in_reset == direct_wr_in_reset);
        rd_in_reset_equal: assert (staged_rd_in_reset == direct_rd_in_reset);
        count_follows: assert (staged_rd_count == direct_before - take_before);
    end

    // INTERNAL STATE
    // Driven from the flattened instances by the proof script. The shared part is every register
    // outside the decode and the count, the held-flag logic included.
    localparam SHARED = 141;

    wire [SHARED-1:0] staged_shared;
    wire [SHARED-1:0] direct_shared;
    wire [A:0] out_ptr;
    wire [A:0] staged_wr_ptr_now;       // part_seen decoded
    wire [A:0] staged_wr_ptr_seen;
    wire [A:0] staged_count_base;
    wire [A:0] staged_count_less;
    wire [A:0] direct_wr_ptr_seen;
    wire [A:0] direct_count_base;
    wire [A:0] direct_count_less;

    // The flops of the held-flag logic that have no reset start equal in both copies
    always @*
        if ($initstate)
            assume (staged_shared == direct_shared);

    // LEMMAS
    // The staged count_base equals the one-cycle rd_count, and the staged wr_ptr_seen is the
    // one-cycle one of a read edge earlier, which count_base still holds relative to out_ptr.
    always @* begin
        shared_equal: assert (staged_shared == direct_shared);
        staged_less: assert (staged_count_less == staged_count_base - 1'b1);
        direct_less: assert (direct_count_less == direct_count_base - 1'b1);
        decode_equal: assert (staged_wr_ptr_now == direct_wr_ptr_seen);
        seen_follows: assert (staged_wr_ptr_seen == direct_count_base + out_ptr);
        base_follows: assert (staged_count_base == direct_rd_count);
    end

endmodule

// Reset sequences allowed by the proofs.
module fifo_proof_resets #(
    parameter LATER_RESETS = 0          // 1 lets either reset rise again at any time
) (
    input  wire wr_clk,
    input  wire wr_rst,
    input  wire rd_clk,
    input  wire rd_rst
);

    // FIRST RESET
    always @*
        if ($initstate)
            assume (wr_rst && rd_rst);

    // LATER RESETS
    reg wr_rst_before;
    reg rd_rst_before;

    always @($global_clock) begin
        wr_rst_before <= wr_rst;
        rd_rst_before <= rd_rst;
    end

    always @*
        if (!$initstate && !LATER_RESETS)
            assume (!(wr_rst && !wr_rst_before) && !(rd_rst && !rd_rst_before));

endmodule

`default_nettype wire
