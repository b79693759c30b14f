// LVDS output link from the output FIFO to the sixteen lanes, with credit return and link registers.
`default_nettype none

module lvds_link (
    input  wire         sclk,
    input  wire         rst,
    input  wire         gear_rst,           // from the start-up sequence, on no clock
    input  wire         eclk_bank6,
    input  wire         eclk_bank7,         // the same edge clock, through the neighbour input

    input  wire         cell_clk,
    input  wire         cell_rst,
    input  wire         of_wr,
    input  wire [143:0] of_data,
    output wire [9:0]   of_free,
    output wire         of_reset,

    output wire [15:0]  link_data,
    output wire         link_clk,
    output wire [1:0]   link_frame,         // pair 0 in bank 6, pair 1 in bank 7
    input  wire         link_credit,

    input  wire         lb_req,
    input  wire         lb_we,
    input  wire [11:0]  lb_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  lb_wdata,           // only CREDIT_GRANT is written
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0]  lb_rdata,
    output reg          ready
);

    localparam [63:0] IDLE_WORD = 64'hBC1D_BC1D_BC1D_BC1D;
    localparam [63:0] FILL_WORD = 64'hE7E7_E7E7_E7E7_E7E7;
    localparam [6:0]  RESTART_WORDS = 7'd64;
    localparam [8:0]  START_WORDS = 9'd384;     // output FIFO words

    // OUTPUT FIFO

    wire         fifo_pop;
    reg          in_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [143:0] fifo_data;                 // [143:131] are zero
    /* verilator lint_on UNUSEDSIGNAL */
    wire         fifo_valid;
    wire [9:0]   fifo_count;
    wire         fifo_in_reset;

    async_fifo #(.WIDTH(144), .DEPTH_LOG2(9), .OUTPUT_REGISTER(1), .COUNT_STAGE(1)) output_fifo (
        .wr_clk(cell_clk), .wr_rst(cell_rst), .wr_en(of_wr), .wr_data(of_data),
        .wr_free(of_free), .wr_in_reset(of_reset),
        .rd_clk(sclk), .rd_rst(rst), .rd_en(in_ready), .rd_data(fifo_data),
        .rd_valid(fifo_valid), .rd_count(fifo_count), .rd_in_reset(fifo_in_reset));

    // The FIFO's held flag comes through its own synchronizer, two edges after a cell reset
    wire flush = fifo_in_reset;

    // STAGING

    // Two input entries, then four staging entries. The FIFO's read enable is a flop of its own
    // and may be high while the FIFO is empty, because it runs through two carry chains inside
    // the FIFO. Only one record header may be in staging, so a second header waits at the input
    // until the first has started.
    reg [255:0] in_data;                    // input entry n in [128n+127:128n]
    reg [1:0]   in_valid;
    reg [1:0]   in_upper;
    reg [1:0]   in_first;
    reg [1:0]   in_last;
    reg         in_read;
    reg         in_write;

    reg [511:0] stage_data;                 // ring entry n in [128n+127:128n]
    reg [3:0]   stage_valid;
    reg [3:0]   stage_upper;
    reg [3:0]   stage_first;
    reg [3:0]   stage_last;

    reg          hdr_pending;
    reg          restarting;
    reg          in_record;
    reg          source_live;                // the record's words still come from the FIFO
    reg          half;                       // upper link word of the head entry is next
    wire         head_in_valid = in_valid[in_read];
    wire         head_in_upper = in_upper[in_read];
    wire         head_in_first = in_first[in_read];
    wire         head_in_last = in_last[in_read];
    wire [10:0]  head_in_length = in_data[128*in_read + 21 +: 11];
    wire         in_blocked = stage_valid[3] | (head_in_first & hdr_pending);
    wire         stage_push = head_in_valid & ~in_blocked & ~flush;
    wire         stage_pop;

    // in_ready is low during a flush and for the cycle after, and the FIFO shows no word while
    // it is held, so no word is taken across a reset.
    assign fifo_pop = fifo_valid & in_ready;

    wire [1:0] in_taken = stage_push ? (in_read ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] in_added = fifo_pop ? (in_write ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] in_valid_next = (in_valid & ~in_taken) | in_added;

    // in_ready counts a word as taken whenever it is high, so it comes from staging registers
    // only and no path runs from the FIFO's output register back into its read enable. With
    // the entries filled in order this leaves it high when no entry is held, when it was low
    // with an entry free, or when the head entry moves on. It is low for one cycle with an
    // entry free after the FIFO showed no word while a blocked entry waited.
    always @(posedge sclk or posedge rst)
        if (rst) begin
            in_valid <= 2'b00;
            in_read <= 1'b0;
            in_write <= 1'b0;
            in_ready <= 1'b0;
        end else if (flush) begin
            in_valid <= 2'b00;
            in_read <= 1'b0;
            in_write <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            in_valid <= in_valid_next;
            in_read <= in_read ^ stage_push;
            in_write <= in_write ^ fifo_pop;
            in_ready <= ~|in_valid | (~in_ready & ~&in_valid) | ~in_blocked;
        end

    // A free input entry loads whether or not the FIFO is read, because an entry left invalid
    // is never used. This keeps logic off the path from the block RAM output.
    always @(posedge sclk) begin
        if (!in_valid[0] && !in_write)
            {in_last[0], in_first[0], in_upper[0], in_data[127:0]} <= fifo_data[130:0];
        if (!in_valid[1] && in_write)
            {in_last[1], in_first[1], in_upper[1], in_data[255:128]} <= fifo_data[130:0];
    end

    // The staging flags shift toward entry 0 on a pop, and the input register lands in the
    // first free entry after it. The data stays where it was written, in a ring, so that the
    // 512 data flops see a short enable. A free ring entry loads whether or not a push happens,
    // because an entry left invalid is never read.
    //
    // The ring is written and read one cycle after the flags, from registered copies of the
    // ring pointers, the full flag, the input head and the half select, so that no register of
    // the staging and framer logic drives the data flops or the word mux. Reads and writes of
    // the ring keep their order, one cycle late. A pushed input entry is loaded again at the
    // earliest at the end of the cycle after its push, so its word is still there for the late
    // write; the late write can differ only in a cycle without a push, into a free entry that
    // a push writes again before it is read.
    wire       shift = stage_valid[0] & (in_record ? source_live & (half | ~stage_upper[0])
                                                   : ~stage_first[0]);
    wire [3:0] shifted_valid = shift ? {1'b0, stage_valid[3:1]} : stage_valid;
    wire [3:0] free_entry = ~shifted_valid & {shifted_valid[2:0], 1'b1};
    reg  [1:0] ring_read;
    reg  [1:0] ring_write;
    reg  [1:0] data_read;                   // ring_read, one cycle late
    reg  [1:0] data_write;                  // ring_write, one cycle late
    reg        data_full;                   // stage_valid[3], one cycle late
    reg        data_in_read;                // in_read, one cycle late
    reg        data_half;                   // half, one cycle late

    assign stage_pop = shift & ~flush;

    always @(posedge sclk or posedge rst)
        if (rst) begin
            stage_valid <= 4'b0;
            stage_upper <= 4'b0;
            stage_first <= 4'b0;
            stage_last <= 4'b0;
            ring_read <= 2'd0;
            ring_write <= 2'd0;
        end else begin
            stage_valid <= flush ? 4'b0 : shifted_valid | (free_entry & {4{stage_push}});
            stage_upper <= (free_entry & {4{head_in_upper}}) |
                           (~free_entry & (shift ? {1'b0, stage_upper[3:1]} : stage_upper));
            stage_first <= (free_entry & {4{head_in_first}}) |
                           (~free_entry & (shift ? {1'b0, stage_first[3:1]} : stage_first));
            stage_last <= (free_entry & {4{head_in_last}}) |
                          (~free_entry & (shift ? {1'b0, stage_last[3:1]} : stage_last));

            if (flush) begin
                ring_read <= 2'd0;
                ring_write <= 2'd0;
            end else begin
                ring_read <= ring_read + {1'b0, stage_pop};
                ring_write <= ring_write + {1'b0, stage_push};
            end
        end

    always @(posedge sclk or posedge rst)
        if (rst) begin
            data_read <= 2'd0;
            data_write <= 2'd0;
            data_full <= 1'b0;
            data_in_read <= 1'b0;
            data_half <= 1'b0;
        end else begin
            data_read <= ring_read;
            data_write <= ring_write;
            data_full <= stage_valid[3];
            data_in_read <= in_read;
            data_half <= half;
        end

    wire [127:0] late_in_data = in_data[128*data_in_read +: 128];

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : staging
            always @(posedge sclk)
                if (data_write == slot && !data_full)
                    stage_data[128*slot +: 128] <= late_in_data;
        end
    endgenerate

    wire [127:0] head_data = stage_data[128*data_read +: 128];

    // NEXT RECORD HEADER

    // The start rule is checked while the header waits behind the record in progress. Both
    // flags only ever turn on until that record starts, because credit falls only at a start
    // and no word from the header on leaves before it, so each may be computed a cycle late.
    // The rule is compared as 8 x credit >= W and 2 x words >= W, to keep adders off the path.
    wire        capture = stage_push & head_in_first;
    wire [10:0] in_length = head_in_length;

    reg  [10:0] hdr_length;                 // record words, at least the header
    reg  [10:0] hdr_rest;                   // words after header word 0
    reg  [15:0] hdr_charge;                 // minus the credit units of the record
    reg  [2:0]  hdr_words;                  // header and later words taken from the FIFO
    reg  [9:0]  hdr_total;
    reg         credit_ok;
    reg         fill_ok;
    reg  [15:0] credit;
    reg         charge;
    wire        start;

    // The flags are low whenever no header is pending, so they clear on a start or flush only and
    // the capture, which comes from the input entries, reaches hdr_pending alone.
    always @(posedge sclk or posedge rst)
        if (rst) begin
            hdr_pending <= 1'b0;
            credit_ok <= 1'b0;
            fill_ok <= 1'b0;
        end else begin
            hdr_pending <= (hdr_pending | capture) & ~flush & ~start;
            credit_ok <= hdr_pending & ~flush & ~start &
                         (credit_ok | (~charge & ({credit, 3'b000} >= {8'd0, hdr_length})));
            fill_ok <= hdr_pending & ~flush & ~start &
                       (fill_ok | ({hdr_total, 1'b0} >= hdr_length) | (hdr_total >= {1'b0, START_WORDS}));
        end

    always @(posedge sclk or posedge rst)
        if (rst) begin
            hdr_length <= 11'd2;
            hdr_rest <= 11'd1;
            hdr_charge <= 16'hFFFF;
            hdr_words <= 3'd0;
            hdr_total <= 10'd0;
        end else begin
            // Follows the input head until a header is captured, so the capture is no enable here
            if (!hdr_pending)
                hdr_length <= in_length[10:1] == 10'd0 ? 11'd2 : in_length;
            hdr_rest <= hdr_length - 11'd1;
            hdr_charge <= $signed(16'd0 - {5'd0, hdr_length}) >>> 3;   // floor(-W/8) = -ceil(W/8)
            hdr_words <= capture ? 3'd1 + {2'b00, in_valid[~in_read]} + {2'b00, fifo_pop}
                                 : hdr_words + {2'b00, fifo_pop};
            hdr_total <= capture ? 10'd0 : {7'd0, hdr_words} + fifo_count;
        end

    // FRAMER

    reg [6:0]  restart_left;
    reg [10:0] record_left;                 // words still to send after this one
    reg        filled;

    wire head_ready = stage_valid[0] & ~flush;
    // The slow terms of the start rule are registered. A stale one is harmless, because the
    // cycle after a start is inside the record and the cycle after a flush has no head word.
    reg  start_ready;
    assign start = start_ready & ~in_record & head_ready & stage_first[0];

    always @(posedge sclk or posedge rst)
        if (rst)
            start_ready <= 1'b0;
        else
            start_ready <= ~restarting & hdr_pending & credit_ok & fill_ok & ~start;

    wire from_stage = start | (in_record & source_live & head_ready);
    wire fill_now = in_record & ~(source_live & head_ready);

    always @(posedge sclk or posedge rst)
        if (rst) begin
            restarting <= 1'b1;
            restart_left <= RESTART_WORDS;
            in_record <= 1'b0;
            record_left <= 11'd0;
            source_live <= 1'b0;
            half <= 1'b0;
            filled <= 1'b0;
        end else begin
            if (restarting) begin
                restart_left <= restart_left - 7'd1;
                if (restart_left == 7'd1)
                    restarting <= 1'b0;
            end

            if (start) begin
                in_record <= 1'b1;
                record_left <= hdr_rest;
                source_live <= 1'b1;
                half <= 1'b1;
                filled <= 1'b0;
            end else if (in_record) begin
                record_left <= record_left - 11'd1;
                if (record_left == 11'd1)
                    in_record <= 1'b0;

                if (fill_now)
                    filled <= 1'b1;

                if (fill_now || (stage_pop && stage_last[0]))
                    source_live <= 1'b0;

                if (stage_pop || record_left == 11'd1)
                    half <= 1'b0;
                else if (from_stage)
                    half <= 1'b1;
            end
        end

    // CREDIT

    // Toggles are ignored until the restart sequence has been sent, because the far end only
    // starts returning credit from zero after it.
    wire credit_level;
    reg  credit_last;
    reg  [2:0]  toggles_pending;
    reg  [15:0] grant_value;
    reg         grant_pending;
    reg  [15:0] charge_value;

    sync_bits #(.WIDTH(1)) credit_sync (.clk(sclk), .rst(rst), .d(link_credit), .q(credit_level));

    wire toggle = ~restarting & (credit_level ^ credit_last);
    wire grant_write = lb_req & lb_we & (lb_addr == 12'h008);
    wire apply_grant = ~charge & grant_pending;
    wire apply_toggle = ~charge & ~grant_pending & (toggles_pending != 3'd0);

    reg  [15:0] credit_operand;
    wire [16:0] credit_sum = {1'b0, credit} + {1'b0, credit_operand};

    always @* begin
        if (charge)
            credit_operand = charge_value;
        else if (grant_pending)
            credit_operand = grant_value;
        else
            credit_operand = 16'd1;
    end

    always @(posedge sclk or posedge rst)
        if (rst) begin
            credit_last <= 1'b0;
            toggles_pending <= 3'd0;
            grant_value <= 16'd0;
            grant_pending <= 1'b0;
            charge <= 1'b0;
            charge_value <= 16'd0;
            credit <= 16'd0;
        end else begin
            credit_last <= credit_level;

            case ({toggle, apply_toggle})
                2'b10: toggles_pending <= toggles_pending + 3'd1;
                2'b01: toggles_pending <= toggles_pending - 3'd1;
                default: ;
            endcase

            if (grant_write) begin
                grant_value <= lb_wdata[15:0];
                grant_pending <= 1'b1;
            end else if (apply_grant) begin
                grant_pending <= 1'b0;
            end

            charge <= start;
            if (start)
                charge_value <= hdr_charge;

            if (charge)
                credit <= credit_sum[15:0];
            else if (apply_grant || apply_toggle)
                credit <= credit_sum[16] ? 16'hFFFF : credit_sum[15:0];
        end

    // REGISTERS

    // The counters start at zero at configuration and survive a link reset, so that RESTARTS
    // can count restarts.
    /* verilator lint_off PROCASSINIT */
    reg [31:0] records_sent = 32'd0;
    reg [31:0] records_filled = 32'd0;
    reg [31:0] restarts = 32'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge sclk) begin
        if (start)
            records_sent <= records_sent + 32'd1;
        if (fill_now && !filled)
            records_filled <= records_filled + 32'd1;
        if (restarting && restart_left == 7'd1)
            restarts <= restarts + 32'd1;
    end

    // The bus is taken into registers first, because the bridge sits with the reference-clock
    // logic, and the bridge reads lb_rdata two cycles after lb_req. The address is decoded into
    // one select a register in that first cycle, so the read data is a plain AND-OR of registers.
    reg access_status;
    reg access_credit;
    reg access_sent;
    reg access_filled;
    reg access_restarts;
    reg access_read;

    wire read_now = lb_req & ~lb_we;

    always @(posedge sclk or posedge rst)
        if (rst) begin
            access_status <= 1'b0;
            access_credit <= 1'b0;
            access_sent <= 1'b0;
            access_filled <= 1'b0;
            access_restarts <= 1'b0;
            access_read <= 1'b0;
        end else begin
            access_status <= read_now & (lb_addr == 12'h000);
            access_credit <= read_now & (lb_addr == 12'h004);
            access_sent <= read_now & (lb_addr == 12'h00C);
            access_filled <= read_now & (lb_addr == 12'h010);
            access_restarts <= read_now & (lb_addr == 12'h014);
            access_read <= lb_req;
        end

    always @(posedge sclk or posedge rst)
        if (rst) begin
            lb_rdata <= 32'd0;
            ready <= 1'b0;
        end else begin
            ready <= 1'b1;
            if (access_read)
                lb_rdata <= {32{access_status}} & {30'd0, in_record, restarting}
                          | {32{access_credit}} & {16'd0, credit}
                          | {32{access_sent}} & records_sent
                          | {32{access_filled}} & records_filled
                          | {32{access_restarts}} & restarts;
        end

    // OUTPUT WORD

    // D0 to D3 of a frame pair, D0 in bit 0: 1100 marks a word, 1010 a restart word.
    localparam [3:0] FRAME_NONE = 4'b0000;
    localparam [3:0] FRAME_WORD = 4'b0011;
    localparam [3:0] FRAME_RESTART = 4'b0101;
    localparam [3:0] CLOCK_WORD = 4'b0101;          // D0 first: 1, 0, 1, 0

    // The head half-word and the choice between it, filler and idle are registered apart, so
    // the start decision and the staging mux never meet in one path. The half-word comes from
    // the ring a cycle late (see STAGING), so the choice waits a cycle in take_*.
    reg [63:0] head_word;
    reg        pick_head;
    reg        pick_fill;
    reg [3:0]  pick_frame;
    reg        take_head;
    reg        take_fill;
    reg [3:0]  take_frame;
    reg [63:0] out_word;
    reg [3:0]  out_frame;

    always @(posedge sclk)
        head_word <= data_half ? head_data[127:64] : head_data[63:0];

    always @(posedge sclk or posedge rst)
        if (rst) begin
            pick_head <= 1'b0;
            pick_fill <= 1'b0;
            pick_frame <= FRAME_NONE;
            take_head <= 1'b0;
            take_fill <= 1'b0;
            take_frame <= FRAME_NONE;
            out_word <= IDLE_WORD;
            out_frame <= FRAME_NONE;
        end else begin
            pick_head <= from_stage;
            pick_fill <= fill_now;
            pick_frame <= restarting ? FRAME_RESTART : FRAME_WORD;
            take_head <= pick_head;
            take_fill <= pick_fill;
            take_frame <= pick_frame;
            out_frame <= take_frame;
            if (take_head)
                out_word <= head_word;
            else if (take_fill)
                out_word <= FILL_WORD;
            else
                out_word <= IDLE_WORD;
        end

    // GEARING

    // Two register stages give the route from the framer to the bank a full cycle. Lane L sends
    // word bit 16k + L in bit time k.
    wire [63:0] lane_next;
    reg  [63:0] lane_bits;
    reg  [63:0] lane_bits_out;
    reg  [3:0]  frame_bits;
    reg  [3:0]  frame_bits_out;
    reg  [3:0]  clock_bits_out;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : lane_order
            assign lane_next[4*lane +: 4] = {out_word[48+lane], out_word[32+lane],
                                             out_word[16+lane], out_word[lane]};
        end
    endgenerate

    always @(posedge sclk or posedge rst)
        if (rst) begin
            lane_bits <= 64'd0;
            lane_bits_out <= 64'd0;
            frame_bits <= FRAME_NONE;
            frame_bits_out <= FRAME_NONE;
            clock_bits_out <= 4'b0000;
        end else begin
            lane_bits <= lane_next;
            lane_bits_out <= lane_bits;
            frame_bits <= out_frame;
            frame_bits_out <= frame_bits;
            clock_bits_out <= CLOCK_WORD;
        end

    // Lanes 0 to 5 sit in bank 7 and are framed by frame pair 1, so the far end can realign them
    // if their ODDRX2F load on another edge-clock cycle than those of bank 6.
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : lane_out
            ODDRX2F gear (
                .D0(lane_bits_out[4*lane]), .D1(lane_bits_out[4*lane+1]),
                .D2(lane_bits_out[4*lane+2]), .D3(lane_bits_out[4*lane+3]),
                .ECLK(lane < 6 ? eclk_bank7 : eclk_bank6), .SCLK(sclk), .RST(gear_rst), .Q(link_data[lane]));
        end
    endgenerate

    // The gearing is reset only while the edge clock is stopped, so a link reset stops the forwarded
    // clock through its register at a word boundary and the last word leaves whole.
    ODDRX2F clock_out (
        .D0(clock_bits_out[0]), .D1(clock_bits_out[1]), .D2(clock_bits_out[2]),
        .D3(clock_bits_out[3]),
        .ECLK(eclk_bank6), .SCLK(sclk), .RST(gear_rst), .Q(link_clk));
    ODDRX2F framing_bank6 (
        .D0(frame_bits_out[0]), .D1(frame_bits_out[1]), .D2(frame_bits_out[2]),
        .D3(frame_bits_out[3]),
        .ECLK(eclk_bank6), .SCLK(sclk), .RST(gear_rst), .Q(link_frame[0]));
    ODDRX2F framing_bank7 (
        .D0(frame_bits_out[0]), .D1(frame_bits_out[1]), .D2(frame_bits_out[2]),
        .D3(frame_bits_out[3]),
        .ECLK(eclk_bank7), .SCLK(sclk), .RST(gear_rst), .Q(link_frame[1]));

endmodule

`default_nettype wire
