// Dual-clock first-word fall-through FIFO with Gray-code pointers and a unit reset.
`default_nettype none

module async_fifo #(
    parameter WIDTH = 72,
    parameter DEPTH_LOG2 = 9,
    parameter OUTPUT_REGISTER = 0,      // 1 reads through the EBR output register
    parameter COUNT_STAGE = 0           // 1 decodes the write pointer over two read cycles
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

    localparam A = DEPTH_LOG2;
    localparam [A:0] DEPTH = 1 << A;

    function [A:0] gray_to_binary;
        input [A:0] gray;
        integer i;
        begin
            gray_to_binary[A] = gray[A];
            for (i = A - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // UNIT RESET
    // Either reset holds both sides. A side is held at once by its own reset and from an edge of
    // its own clock by the other side's (unit_hold), and the hold clears the side's registers
    // through their asynchronous reset, so the held flag and the outputs change together and no
    // level that the other domain sets asynchronously reaches them. The other side's pointer falls
    // to zero at its reset, and the synchronized copy can show that jump a cycle before the hold
    // rises, but the copy passes one more register before anything read outside the FIFO depends
    // on it, and the hold clears that register first.
    /* verilator lint_off SYNCASYNCNET */
    wire wr_hold;
    wire rd_hold;
    /* verilator lint_on SYNCASYNCNET */

    /* verilator lint_off PINCONNECTEMPTY */
    unit_hold write_hold (.clk(wr_clk), .rst(wr_rst), .other_rst(rd_rst), .other_hold(rd_hold),
                          .hold(wr_hold), .hold_copy());
    unit_hold read_hold (.clk(rd_clk), .rst(rd_rst), .other_rst(wr_rst), .other_hold(wr_hold),
                         .hold(rd_hold), .hold_copy());
    /* verilator lint_on PINCONNECTEMPTY */

    assign wr_in_reset = wr_hold;
    assign rd_in_reset = rd_hold;

    // POINTERS

    reg  [A-1:0] rd_ptr;
    reg  [A:0] rd_gray;

    // WRITE SIDE

    reg  [A:0] wr_ptr;
    reg  [A:0] wr_gray;
    reg  [A:0] rd_ptr_seen;
    reg  [A:0] wr_room;
    wire [A:0] rd_gray_sync;

    sync_bits #(.WIDTH(A + 1)) rd_gray_to_wr (
        .clk(wr_clk), .rst(wr_hold), .d(rd_gray), .q(rd_gray_sync));

    // Room is kept as base minus this cycle's write, so the write only enters at the carry input
    reg        wr_has_room;
    wire       wr_take = wr_en & ~wr_hold & wr_has_room;
    wire [A:0] wr_ptr_next = wr_ptr + {{A{1'b0}}, wr_take};
    wire [A:0] rd_ptr_now = gray_to_binary(rd_gray_sync);
    wire [A:0] room_base = DEPTH + rd_ptr_seen - wr_ptr;
    wire       room_base_zero = room_base == 0;
    wire       room_base_one = room_base == 1;

    always @(posedge wr_clk or posedge wr_hold)
        if (wr_hold) begin
            wr_ptr <= 0;
            wr_gray <= 0;
            rd_ptr_seen <= 0;
            wr_room <= DEPTH;
            wr_has_room <= 1'b1;
        end else begin
            wr_ptr <= wr_ptr_next;
            wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
            rd_ptr_seen <= rd_ptr_now;
            wr_room <= room_base - {{A{1'b0}}, wr_take};
            wr_has_room <= !(room_base_zero || (room_base_one && wr_take));
        end

    assign wr_free = wr_hold ? {(A+1){1'b0}} : wr_room;

    // READ SIDE

    reg  [A:0] wr_ptr_seen;
    wire [A:0] wr_gray_sync;

    sync_bits #(.WIDTH(A + 1)) wr_gray_to_rd (
        .clk(rd_clk), .rst(rd_hold), .d(wr_gray), .q(wr_gray_sync));

    // Every read-side decision comes from flags registered a cycle ahead. The pointer and its
    // successor are both kept, so a load only selects between finished values, and the next
    // empty flag compares both against the synchronized Gray pointer before the load is known.
    reg        ram_ready;               // rd_ptr differs from wr_ptr_seen
    reg  [A:0] rd_ptr_plus;             // rd_ptr + 1
    reg  [A:0] rd_gray_plus;
    reg  [A:0] out_ptr;                 // words taken by the reader
    reg  [A:0] count_base;              // rd_count without this cycle's take
    reg  [A:0] count_less;              // count_base - 1

    // The memory word is copied into a fabric register (out_word) before anyone reads it, because
    // the EBR's clock-to-out leaves too little of a link cycle for the logic behind it. With
    // OUTPUT_REGISTER the word also passes the EBR output register (array_valid to mid_valid).
    reg             array_valid;
    reg             mid_valid;
    reg [WIDTH-1:0] out_word;
    wire [WIDTH-1:0] mid_word;

    wire       rd_take = rd_en & rd_valid;
    wire       out_free = ~rd_valid | rd_en;
    wire       mid_move = mid_valid & out_free;
    wire       mid_free = ~mid_valid | out_free;
    wire       array_move = array_valid & mid_free;
    wire       array_free = OUTPUT_REGISTER ? (~array_valid | mid_free) : mid_free;
    wire       rd_load = ram_ready & array_free;
    wire [A:0] rd_ptr_after = rd_ptr_plus + {{A{1'b0}}, 1'b1};
    wire [A:0] wr_ptr_now;

    // WRITE POINTER DECODE
    // With COUNT_STAGE each bit first takes the XOR of the Gray bits from the top of its group of
    // four down to it, in a register, and the next cycle adds the group sums above it. yosys maps
    // the one-cycle decode to a LUT chain the length of the pointer, which a fast read clock
    // cannot always afford once the chain is spread out. rd_count then follows the write pointer
    // a cycle later, still no later than the word itself with the EBR output register.
    genvar position;
    generate
        if (COUNT_STAGE) begin : staged
            reg  [A:0] part_seen;       // Gray bits from the top of the group, summed
            wire [A:0] part_now;

            for (position = 0; position <= A; position = position + 1) begin : decode
                localparam integer GROUP = (A - position) / 4;
                localparam integer TOP = A - 4 * GROUP;
                reg above;
                integer upper;

                always @(*) begin
                    above = 1'b0;
                    for (upper = 0; upper < GROUP; upper = upper + 1)
                        above = above ^ part_seen[A - 4 * upper - 3];
                end

                assign part_now[position] = ^wr_gray_sync[TOP:position];
                assign wr_ptr_now[position] = above ^ part_seen[position];
            end

            always @(posedge rd_clk or posedge rd_hold)
                if (rd_hold)
                    part_seen <= 0;
                else
                    part_seen <= part_now;
        end else begin : direct
            assign wr_ptr_now = gray_to_binary(wr_gray_sync);
        end

        // The staged count keeps up with a word only if the EBR output register delays it too
        if (COUNT_STAGE && !OUTPUT_REGISTER) begin : bad_count_stage
            async_fifo_count_stage_needs_output_register mismatch ();
        end
    endgenerate

    wire [A:0] held = wr_ptr_seen - out_ptr;
    // Each less term is one carry chain, so no chain feeds another. wr - out - 1 is wr + ~out,
    // and wr - out - 2 adds the all-ones word to that in carry-save form first.
    wire [A:0] out_inverse = ~out_ptr;
    wire [A:0] held_less = wr_ptr_seen + out_inverse;
    wire [A:0] save_sum = ~(wr_ptr_seen ^ out_inverse);
    wire [A-1:0] save_carry = wr_ptr_seen[A-1:0] | out_inverse[A-1:0];
    wire [A:0] held_less2 = save_sum + {save_carry, 1'b0};
    wire       stay_differs = rd_gray != wr_gray_sync;
    wire       step_differs = rd_gray_plus != wr_gray_sync;

    always @(posedge rd_clk)
        if (mid_move)
            out_word <= mid_word;

    always @(posedge rd_clk or posedge rd_hold)
        if (rd_hold) begin
            rd_ptr <= 0;
            rd_gray <= 0;
            rd_ptr_plus <= 1;
            rd_gray_plus <= 1;
            ram_ready <= 1'b0;
            wr_ptr_seen <= 0;
            out_ptr <= 0;
            count_base <= 0;
            count_less <= {(A+1){1'b1}};
            array_valid <= 1'b0;
            mid_valid <= 1'b0;
            rd_valid <= 1'b0;
            rd_count <= 0;
        end else begin
            if (rd_load) begin
                rd_ptr <= rd_ptr_plus[A-1:0];
                rd_gray <= rd_gray_plus;
                rd_ptr_plus <= rd_ptr_after;
                rd_gray_plus <= rd_ptr_after ^ (rd_ptr_after >> 1);
            end
            ram_ready <= rd_load ? step_differs : stay_differs;
            wr_ptr_seen <= wr_ptr_now;
            out_ptr <= out_ptr + {{A{1'b0}}, rd_take};
            count_base <= rd_take ? held_less : held;
            count_less <= rd_take ? held_less2 : held_less;
            if (OUTPUT_REGISTER) begin
                array_valid <= rd_load | (array_valid & ~array_move);
                mid_valid <= array_move | (mid_valid & ~mid_move);
            end else begin
                mid_valid <= rd_load | (mid_valid & ~mid_move);
            end
            rd_valid <= mid_move | (rd_valid & ~rd_en);
            rd_count <= rd_take ? count_less : count_base;
        end

    // STORAGE

    generate
        if (OUTPUT_REGISTER) begin : ebr_outreg
            // 512 x 36 parts, written on port A and read on port B as {DOB, DOA}. Both REGMODE
            // settings are OUTREG because the DOA pins of a 36-bit read carry port B's word.
            localparam PARTS = WIDTH / 36;

            if (A != 9 || WIDTH % 36 != 0) begin : bad_shape
                async_fifo_output_register_needs_512_by_36n mismatch ();
            end

            genvar part;
            for (part = 0; part < PARTS; part = part + 1) begin : parts
                wire [35:0] din = wr_data[36*part +: 36];
                wire [8:0]  wrow = wr_ptr[8:0];
                wire [8:0]  rrow = rd_ptr[8:0];
                wire [35:0] dout;

                DP16KD #(
                    .DATA_WIDTH_A(36),
                    .DATA_WIDTH_B(36),
                    .REGMODE_A("OUTREG"),
                    .REGMODE_B("OUTREG"),
                    .RESETMODE("SYNC"),
                    .CSDECODE_A("0b000"),
                    .CSDECODE_B("0b000"),
                    .WRITEMODE_A("NORMAL"),
                    .WRITEMODE_B("NORMAL"),
                    .GSR("DISABLED")
                ) ebr (
                    .DIA0(din[0]), .DIA1(din[1]), .DIA2(din[2]), .DIA3(din[3]), .DIA4(din[4]),
                    .DIA5(din[5]), .DIA6(din[6]), .DIA7(din[7]), .DIA8(din[8]), .DIA9(din[9]),
                    .DIA10(din[10]), .DIA11(din[11]), .DIA12(din[12]), .DIA13(din[13]),
                    .DIA14(din[14]), .DIA15(din[15]), .DIA16(din[16]), .DIA17(din[17]),
                    .DIB0(din[18]), .DIB1(din[19]), .DIB2(din[20]), .DIB3(din[21]), .DIB4(din[22]),
                    .DIB5(din[23]), .DIB6(din[24]), .DIB7(din[25]), .DIB8(din[26]), .DIB9(din[27]),
                    .DIB10(din[28]), .DIB11(din[29]), .DIB12(din[30]), .DIB13(din[31]),
                    .DIB14(din[32]), .DIB15(din[33]), .DIB16(din[34]), .DIB17(din[35]),
                    .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
                    .ADA5(wrow[0]), .ADA6(wrow[1]), .ADA7(wrow[2]), .ADA8(wrow[3]), .ADA9(wrow[4]),
                    .ADA10(wrow[5]), .ADA11(wrow[6]), .ADA12(wrow[7]), .ADA13(wrow[8]),
                    .CEA(wr_take), .OCEA(1'b1), .CLKA(wr_clk), .WEA(1'b1), .RSTA(1'b0),
                    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
                    .ADB5(rrow[0]), .ADB6(rrow[1]), .ADB7(rrow[2]), .ADB8(rrow[3]), .ADB9(rrow[4]),
                    .ADB10(rrow[5]), .ADB11(rrow[6]), .ADB12(rrow[7]), .ADB13(rrow[8]),
                    .CEB(rd_load), .OCEB(array_move), .CLKB(rd_clk), .WEB(1'b0), .RSTB(1'b0),
                    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                    .DOA0(dout[0]), .DOA1(dout[1]), .DOA2(dout[2]), .DOA3(dout[3]), .DOA4(dout[4]),
                    .DOA5(dout[5]), .DOA6(dout[6]), .DOA7(dout[7]), .DOA8(dout[8]), .DOA9(dout[9]),
                    .DOA10(dout[10]), .DOA11(dout[11]), .DOA12(dout[12]), .DOA13(dout[13]),
                    .DOA14(dout[14]), .DOA15(dout[15]), .DOA16(dout[16]), .DOA17(dout[17]),
                    .DOB0(dout[18]), .DOB1(dout[19]), .DOB2(dout[20]), .DOB3(dout[21]),
                    .DOB4(dout[22]), .DOB5(dout[23]), .DOB6(dout[24]), .DOB7(dout[25]),
                    .DOB8(dout[26]), .DOB9(dout[27]), .DOB10(dout[28]), .DOB11(dout[29]),
                    .DOB12(dout[30]), .DOB13(dout[31]), .DOB14(dout[32]), .DOB15(dout[33]),
                    .DOB16(dout[34]), .DOB17(dout[35])
                );

                assign mid_word[36*part +: 36] = dout;
            end
        end else begin : inferred
            reg [WIDTH-1:0] mem [0:(1<<A)-1];
            reg [WIDTH-1:0] rd_word;

            always @(posedge wr_clk)
                if (wr_take)
                    mem[wr_ptr[A-1:0]] <= wr_data;

            always @(posedge rd_clk)
                if (rd_load)
                    rd_word <= mem[rd_ptr];

            assign mid_word = rd_word;
        end
    endgenerate

    assign rd_data = out_word;

endmodule

`default_nettype wire
