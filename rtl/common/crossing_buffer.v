// Dual-clock FIFO whose block RAM runs on the read clock only, behind a short distributed-RAM crossing.
`default_nettype none

module crossing_buffer #(
    parameter WIDTH = 72,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    output wire [DEPTH_LOG2:0]   wr_free,
    output wire                  wr_in_reset,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    input  wire                  rd_en,
    output wire [WIDTH-1:0]      rd_data,
    output reg                   rd_valid,
    output reg  [DEPTH_LOG2:0]   rd_count,
    output wire                  rd_in_reset
);

    // The block RAM's clock pins need a global line that can also reach fabric inputs, and nextpnr
    // gives only 8 of the 16 that way. Keeping the RAM off the write clock leaves the receive clocks
    // on clock pins alone, so they can take the other 8.
    localparam A = DEPTH_LOG2;
    localparam S = 4;                       // crossing stage of 16 words
    localparam [S:0] STAGE_DEPTH = 1 << S;

    function [S:0] gray_to_binary;
        input [S:0] gray;
        integer i;
        begin
            gray_to_binary[S] = gray[S];
            for (i = S - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // UNIT RESET
    // Either reset holds both sides through unit_hold, as in async_fifo. A stage pointer that
    // jumps to zero at the other side's reset passes one more register after its synchronizer
    // before any output depends on it.
    /* verilator lint_off SYNCASYNCNET */
    wire wr_hold;
    wire rd_hold;
    /* verilator lint_on SYNCASYNCNET */

    /* verilator lint_off PINCONNECTEMPTY */
    unit_hold write_hold (.clk(wr_clk), .rst(wr_rst), .other_rst(rd_rst), .other_hold(rd_hold),
                          .hold(wr_hold), .hold_copy());
    /* verilator lint_on PINCONNECTEMPTY */
    // The read side's flag also goes to the cell core's writer, which sits far from this buffer's
    // read registers, so that load has a copy of its own.
    unit_hold #(.COPY(1)) read_hold (.clk(rd_clk), .rst(rd_rst), .other_rst(wr_rst),
                                     .other_hold(wr_hold), .hold(rd_hold), .hold_copy(rd_in_reset));

    assign wr_in_reset = wr_hold;

    // CROSSING STAGE, WRITE SIDE
    reg  [S:0] wr_ptr;
    reg  [S:0] wr_gray;
    reg  [S:0] stage_rd_seen;
    reg  [S:0] wr_room;
    reg        wr_has_room;
    reg  [S:0] stage_rd_gray;
    wire [S:0] stage_rd_gray_sync;

    sync_bits #(.WIDTH(S + 1)) stage_rd_to_wr (
        .clk(wr_clk), .rst(wr_hold), .d(stage_rd_gray), .q(stage_rd_gray_sync));

    wire       wr_take = wr_en & ~wr_hold & wr_has_room;
    wire [S:0] wr_ptr_next = wr_ptr + {{S{1'b0}}, wr_take};
    wire [S:0] room_base = STAGE_DEPTH + stage_rd_seen - wr_ptr;

    always @(posedge wr_clk or posedge wr_hold)
        if (wr_hold) begin
            wr_ptr <= 0;
            wr_gray <= 0;
            stage_rd_seen <= 0;
            wr_room <= STAGE_DEPTH;
            wr_has_room <= 1'b1;
        end else begin
            wr_ptr <= wr_ptr_next;
            wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
            stage_rd_seen <= gray_to_binary(stage_rd_gray_sync);
            wr_room <= room_base - {{S{1'b0}}, wr_take};
            wr_has_room <= !(room_base == 0 || (room_base == 1 && wr_take));
        end

    assign wr_free = wr_hold ? {(A+1){1'b0}} : {{(A-S){1'b0}}, wr_room};

    // Written on the write clock and read without a clock, so it maps to distributed RAM
    reg [WIDTH-1:0] stage_mem [0:(1<<S)-1];

    always @(posedge wr_clk)
        if (wr_take)
            stage_mem[wr_ptr[S-1:0]] <= wr_data;

    // CROSSING STAGE, READ SIDE
    reg  [S:0] stage_rd_ptr;
    wire [S:0] wr_gray_sync;

    sync_bits #(.WIDTH(S + 1)) wr_to_rd (
        .clk(rd_clk), .rst(rd_hold), .d(wr_gray), .q(wr_gray_sync));

    // DEEP FIFO
    // Only the read clock touches the block RAM. A moved word is written at the end of its cycle
    // and may be read two edges later at the earliest, because the reader compares against the
    // write pointer registered once more.
    reg  [A:0] deep_wr_ptr;
    reg  [A:0] deep_wr_seen;
    reg  [A:0] deep_rd_ptr;
    reg        stage_has_word;
    reg        deep_has_room;

    wire move = stage_has_word & deep_has_room;
    wire [A:0] deep_wr_next = deep_wr_ptr + {{A{1'b0}}, move};

    reg             mid_valid;
    reg [WIDTH-1:0] mid_word;
    reg [WIDTH-1:0] out_word;

    wire rd_take = rd_en & rd_valid;
    wire out_free = ~rd_valid | rd_en;
    wire mid_move = mid_valid & out_free;
    wire mid_free = ~mid_valid | out_free;
    wire deep_load = (deep_rd_ptr != deep_wr_seen) & mid_free;
    wire [A:0] deep_rd_next = deep_rd_ptr + {{A{1'b0}}, deep_load};
    wire [S:0] stage_rd_next = stage_rd_ptr + {{S{1'b0}}, move};
    // Room is judged against the read pointer before this cycle's read, one word short at worst,
    // so the reader's pop does not reach the room flag in the same cycle
    wire [A:0] deep_used_next = deep_wr_next - deep_rd_ptr;

    always @(posedge rd_clk or posedge rd_hold)
        if (rd_hold) begin
            stage_rd_ptr <= 0;
            stage_rd_gray <= 0;
            stage_has_word <= 1'b0;
            deep_wr_ptr <= 0;
            deep_wr_seen <= 0;
            deep_rd_ptr <= 0;
            deep_has_room <= 1'b1;
            mid_valid <= 1'b0;
            rd_valid <= 1'b0;
            rd_count <= 0;
        end else begin
            stage_rd_ptr <= stage_rd_next;
            stage_rd_gray <= stage_rd_next ^ (stage_rd_next >> 1);
            stage_has_word <= (stage_rd_next ^ (stage_rd_next >> 1)) != wr_gray_sync;
            deep_wr_ptr <= deep_wr_next;
            deep_wr_seen <= deep_wr_ptr;
            deep_rd_ptr <= deep_rd_next;
            deep_has_room <= deep_used_next < (1 << A) - 1;
            mid_valid <= deep_load | (mid_valid & ~mid_move);
            rd_valid <= mid_move | (rd_valid & ~rd_en);
            rd_count <= deep_wr_seen - deep_rd_ptr + {{A{1'b0}}, mid_valid}
                        + {{A{1'b0}}, rd_valid & ~rd_take};
        end

    reg [WIDTH-1:0] deep_mem [0:(1<<A)-1];

    always @(posedge rd_clk)
        if (move)
            deep_mem[deep_wr_ptr[A-1:0]] <= stage_mem[stage_rd_ptr[S-1:0]];

    always @(posedge rd_clk)
        if (deep_load)
            mid_word <= deep_mem[deep_rd_ptr[A-1:0]];

    // The RAM word is copied into a fabric register before the reader sees it
    always @(posedge rd_clk)
        if (mid_move)
            out_word <= mid_word;

    assign rd_data = out_word;

endmodule

`default_nettype wire
