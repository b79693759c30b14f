// Miter of the link with the late staging ring against the link of 8cdb54a, on one shared output FIFO.
`default_nettype none

module late_ring_proof (
    input wire         sclk,
    input wire         rst,
    input wire         gear_rst,
    input wire         eclk_bank6,
    input wire         eclk_bank7,
    input wire         cell_clk,
    input wire         cell_rst,
    input wire         of_wr,
    input wire [143:0] of_data,
    input wire         link_credit,
    input wire         lb_req,
    input wire         lb_we,
    input wire [11:0]  lb_addr,
    input wire [31:0]  lb_wdata
);

    localparam [63:0] IDLE_WORD = 64'hBC1D_BC1D_BC1D_BC1D;

    // BOTH VERSIONS

    wire [9:0]  late_of_free, early_of_free;
    wire        late_of_reset, early_of_reset;
    wire [15:0] late_link_data, early_link_data;
    wire        late_link_clk, early_link_clk;
    wire [1:0]  late_link_frame, early_link_frame;
    wire [31:0] late_lb_rdata, early_lb_rdata;
    wire        late_ready, early_ready;

    lvds_link late (
        .sclk(sclk), .rst(rst), .gear_rst(gear_rst), .eclk_bank6(eclk_bank6), .eclk_bank7(eclk_bank7),
        .cell_clk(cell_clk), .cell_rst(cell_rst), .of_wr(of_wr), .of_data(of_data),
        .of_free(late_of_free), .of_reset(late_of_reset),
        .link_data(late_link_data), .link_clk(late_link_clk), .link_frame(late_link_frame),
        .link_credit(link_credit),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata),
        .lb_rdata(late_lb_rdata), .ready(late_ready));

    lvds_link_early early (
        .sclk(sclk), .rst(rst), .gear_rst(gear_rst), .eclk_bank6(eclk_bank6), .eclk_bank7(eclk_bank7),
        .cell_clk(cell_clk), .cell_rst(cell_rst), .of_wr(of_wr), .of_data(of_data),
        .of_free(early_of_free), .of_reset(early_of_reset),
        .link_data(early_link_data), .link_clk(early_link_clk), .link_frame(early_link_frame),
        .link_credit(link_credit),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata),
        .lb_rdata(early_lb_rdata), .ready(early_ready));

    // SHARED OUTPUT FIFO

    // The FIFO outputs are undriven and become free in every cycle, so any FIFO behaviour is
    // covered as long as both versions see the same one and drive the FIFO alike.
    always @* begin
        assume (late.output_fifo.rd_data == early.output_fifo.rd_data);
        assume (late.output_fifo.rd_valid == early.output_fifo.rd_valid);
        assume (late.output_fifo.rd_count == early.output_fifo.rd_count);
        assume (late.output_fifo.rd_in_reset == early.output_fifo.rd_in_reset);
        assume (late.output_fifo.wr_free == early.output_fifo.wr_free);
        assume (late.output_fifo.wr_in_reset == early.output_fifo.wr_in_reset);
    end

    always @* begin
        fifo_read_side: assert (late.output_fifo.rd_en == early.output_fifo.rd_en &&
                                late.output_fifo.rd_rst == early.output_fifo.rd_rst &&
                                late.output_fifo.rd_clk == early.output_fifo.rd_clk);
        fifo_write_side: assert (late.output_fifo.wr_en == early.output_fifo.wr_en &&
                                 late.output_fifo.wr_data == early.output_fifo.wr_data &&
                                 late.output_fifo.wr_rst == early.output_fifo.wr_rst &&
                                 late.output_fifo.wr_clk == early.output_fifo.wr_clk);
        bus_answer: assert (late_lb_rdata == early_lb_rdata && late_ready == early_ready);
    end

    // START FROM RESET

    reg       started = 1'b0;
    reg [1:0] since_reset = 2'd0;           // cycles with rst low, up to 3

    always @(posedge sclk) begin
        started <= 1'b1;
        since_reset <= rst ? 2'd0 : since_reset + {1'b0, since_reset != 2'd3};
    end

    always @*
        if (!started)
            assume (rst);

    // GEARING INPUTS

    wire [63:0] late_lanes, early_lanes;
    wire [15:0] lane_gears_alike;
    wire [63:0] idle_lanes;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : gear
            assign late_lanes[4*lane +: 4] = {late.lane_out[lane].gear.D3, late.lane_out[lane].gear.D2,
                                              late.lane_out[lane].gear.D1, late.lane_out[lane].gear.D0};
            assign early_lanes[4*lane +: 4] = {early.lane_out[lane].gear.D3, early.lane_out[lane].gear.D2,
                                               early.lane_out[lane].gear.D1, early.lane_out[lane].gear.D0};
            assign lane_gears_alike[lane] = late.lane_out[lane].gear.RST == early.lane_out[lane].gear.RST &&
                                            late.lane_out[lane].gear.SCLK == early.lane_out[lane].gear.SCLK &&
                                            late.lane_out[lane].gear.ECLK == early.lane_out[lane].gear.ECLK;
            assign idle_lanes[4*lane +: 4] = {IDLE_WORD[48+lane], IDLE_WORD[32+lane],
                                              IDLE_WORD[16+lane], IDLE_WORD[lane]};
        end
    endgenerate

    wire [3:0] late_frame6 = {late.framing_bank6.D3, late.framing_bank6.D2,
                              late.framing_bank6.D1, late.framing_bank6.D0};
    wire [3:0] late_frame7 = {late.framing_bank7.D3, late.framing_bank7.D2,
                              late.framing_bank7.D1, late.framing_bank7.D0};
    wire [3:0] early_frame6 = {early.framing_bank6.D3, early.framing_bank6.D2,
                               early.framing_bank6.D1, early.framing_bank6.D0};
    wire [3:0] early_frame7 = {early.framing_bank7.D3, early.framing_bank7.D2,
                               early.framing_bank7.D1, early.framing_bank7.D0};
    wire [3:0] late_clock = {late.clock_out.D3, late.clock_out.D2, late.clock_out.D1, late.clock_out.D0};
    wire [3:0] early_clock = {early.clock_out.D3, early.clock_out.D2, early.clock_out.D1, early.clock_out.D0};

    wire other_gears_alike =
        late.clock_out.RST == early.clock_out.RST && late.clock_out.SCLK == early.clock_out.SCLK &&
        late.clock_out.ECLK == early.clock_out.ECLK &&
        late.framing_bank6.RST == early.framing_bank6.RST && late.framing_bank6.SCLK == early.framing_bank6.SCLK &&
        late.framing_bank6.ECLK == early.framing_bank6.ECLK &&
        late.framing_bank7.RST == early.framing_bank7.RST && late.framing_bank7.SCLK == early.framing_bank7.SCLK &&
        late.framing_bank7.ECLK == early.framing_bank7.ECLK;

    reg [63:0] early_lanes_before;
    reg [3:0]  early_frame6_before;
    reg [3:0]  early_frame7_before;

    always @(posedge sclk) begin
        early_lanes_before <= early_lanes;
        early_frame6_before <= early_frame6;
        early_frame7_before <= early_frame7;
    end

    always @* begin
        gear_control: assert (&lane_gears_alike && other_gears_alike);
        if (rst)
            in_reset: assert (late_lanes == 64'd0 && early_lanes == 64'd0 && late_frame6 == 4'd0 &&
                              late_frame7 == 4'd0 && early_frame6 == 4'd0 && early_frame7 == 4'd0);
        clock_pair: assert (late_clock == early_clock);
        if (!rst)
            frame_pairs: assert (late_frame6 == early_frame6_before && late_frame7 == early_frame7_before);
        // The early lanes stay at their reset value for two cycles after rst falls and the late
        // ones for one, so the third cycle gives the late idle word against early zeros. No
        // frame is marked in that cycle.
        if (!rst && since_reset == 2'd2)
            lanes_after_reset: assert (late_lanes == idle_lanes && early_lanes_before == 64'd0 &&
                                       late_frame6 == 4'd0 && late_frame7 == 4'd0);
        if (!rst && since_reset != 2'd2)
            lanes: assert (late_lanes == early_lanes_before);
    end

    // EARLY VERSION, ONE CYCLE BEFORE

    reg [3:0]  valid_before;
    reg [1:0]  read_before;
    reg [1:0]  write_before;
    reg        in_read_before;
    reg        half_before;
    reg        push_before;
    reg        pending_before;
    reg        head_before;
    reg        fill_before;
    reg [3:0]  frame_before;
    reg [63:0] head_word_before;
    reg [63:0] out_word_before;
    reg [3:0]  out_frame_before;
    reg [63:0] lane_bits_before;
    reg [3:0]  frame_bits_before;

    always @(posedge sclk) begin
        valid_before <= early.stage_valid;
        read_before <= early.ring_read;
        write_before <= early.ring_write;
        in_read_before <= early.in_read;
        half_before <= early.half;
        push_before <= early.stage_push;
        pending_before <= early.hdr_pending;
        head_before <= early.pick_head;
        fill_before <= early.pick_fill;
        frame_before <= early.pick_frame;
        head_word_before <= early.head_word;
        out_word_before <= early.out_word;
        out_frame_before <= early.out_frame;
        lane_bits_before <= early.lane_bits;
        frame_bits_before <= early.frame_bits;
    end

    // CONTROL IN STEP

    wire [2:0] stage_count = {2'd0, early.stage_valid[0]} + {2'd0, early.stage_valid[1]} +
                             {2'd0, early.stage_valid[2]} + {2'd0, early.stage_valid[3]};

    always @* begin
        input_flags: assert (late.in_valid == early.in_valid && late.in_read == early.in_read &&
                             late.in_write == early.in_write && late.in_ready == early.in_ready);
        input_order: assert (early.in_valid == 2'b00 ? early.in_write == early.in_read :
                             early.in_valid == 2'b11 ? early.in_write == early.in_read && !early.in_ready :
                             early.in_valid[early.in_read] && early.in_write != early.in_read);
        // Entries that are not valid load whatever the FIFO shows, and start unknown
        input_entries: assert (((late.in_upper ^ early.in_upper) & early.in_valid) == 2'b00 &&
                               ((late.in_first ^ early.in_first) & early.in_valid) == 2'b00 &&
                               ((late.in_last ^ early.in_last) & early.in_valid) == 2'b00 &&
                               (!early.in_valid[0] || late.in_data[127:0] == early.in_data[127:0]) &&
                               (!early.in_valid[1] || late.in_data[255:128] == early.in_data[255:128]));
        staging_flags: assert (late.stage_valid == early.stage_valid &&
                               ((late.stage_upper ^ early.stage_upper) & early.stage_valid) == 4'd0 &&
                               ((late.stage_first ^ early.stage_first) & early.stage_valid) == 4'd0 &&
                               ((late.stage_last ^ early.stage_last) & early.stage_valid) == 4'd0 &&
                               late.ring_read == early.ring_read && late.ring_write == early.ring_write);
        staging_order: assert ((early.stage_valid == 4'b0000 || early.stage_valid == 4'b0001 ||
                                early.stage_valid == 4'b0011 || early.stage_valid == 4'b0111 ||
                                early.stage_valid == 4'b1111) &&
                               early.ring_write == early.ring_read + stage_count[1:0]);
        header_flags: assert (late.hdr_pending == early.hdr_pending && late.credit_ok == early.credit_ok &&
                              late.fill_ok == early.fill_ok && late.hdr_words == early.hdr_words &&
                              late.hdr_total == early.hdr_total && late.start_ready == early.start_ready);
        // The header length follows the input head, valid or not, until a header is captured
        if (early.hdr_pending)
            header_length: assert (late.hdr_length == early.hdr_length);
        if (pending_before)
            header_terms: assert (late.hdr_rest == early.hdr_rest && late.hdr_charge == early.hdr_charge);
        framer: assert (late.restarting == early.restarting && late.restart_left == early.restart_left &&
                        late.in_record == early.in_record && late.record_left == early.record_left &&
                        late.source_live == early.source_live && late.half == early.half &&
                        late.filled == early.filled);
        credit: assert (late.credit_last == early.credit_last && late.toggles_pending == early.toggles_pending &&
                        late.grant_value == early.grant_value && late.grant_pending == early.grant_pending &&
                        late.charge == early.charge && late.charge_value == early.charge_value &&
                        late.credit == early.credit && late.credit_sync.stage == early.credit_sync.stage);
        counters: assert (late.records_sent == early.records_sent &&
                          late.records_filled == early.records_filled && late.restarts == early.restarts);
        bus_select: assert (late.access_status == early.access_status && late.access_credit == early.access_credit &&
                            late.access_sent == early.access_sent && late.access_filled == early.access_filled &&
                            late.access_restarts == early.access_restarts && late.access_read == early.access_read);
        word_choice: assert (late.pick_head == early.pick_head && late.pick_fill == early.pick_fill &&
                             late.pick_frame == early.pick_frame);
    end

    // LATE COPIES

    always @*
        if (!rst) begin
            late_flags: assert (late.data_read == read_before && late.data_write == write_before &&
                                late.data_full == valid_before[3] && late.data_in_read == in_read_before &&
                                late.data_half == half_before);
            late_choice: assert (late.take_head == head_before && late.take_fill == fill_before &&
                                 late.take_frame == frame_before);
        end

    // RING CONTENTS

    // A slot that was valid in the cycle before holds the same word in both rings, because its
    // late write is done and neither ring writes a valid slot. The slot pushed in the cycle
    // before gets its late write now, from the input entry that the early ring took it from.
    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : ring
            wire [1:0] place = slot - read_before;

            always @*
                if (!rst && valid_before[place])
                    held: assert (late.stage_data[128*slot +: 128] == early.stage_data[128*slot +: 128]);
        end
    endgenerate

    always @*
        if (!rst && push_before)
            ring_late_write: assert (late.late_in_data == early.stage_data[128*write_before +: 128]);

    // WORD PIPELINE, ONE CYCLE LATE

    always @*
        if (!rst) begin
            if (late.take_head)
                head_word: assert (late.head_word == head_word_before);
            out_word: assert (late.out_word == out_word_before);
            out_frame: assert (late.out_frame == out_frame_before);
            frame_bits: assert (late.frame_bits == frame_bits_before);
            if (since_reset == 2'd1)
                lane_bits_after_reset: assert (late.lane_bits == idle_lanes && lane_bits_before == 64'd0);
            else
                lane_bits: assert (late.lane_bits == lane_bits_before);
        end

endmodule

// OPEN CELLS

// Stand-ins with the ports of the output FIFO and the gearing and no logic. Their outputs are
// left undriven, and the proof script turns every undriven bit into a free input.
module async_fifo #(
    parameter WIDTH = 72,
    parameter DEPTH_LOG2 = 9,
    parameter OUTPUT_REGISTER = 0,
    parameter COUNT_STAGE = 0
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
    output wire                  rd_valid,
    output wire [DEPTH_LOG2:0]   rd_count,
    output wire                  rd_in_reset
);
endmodule

module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    output wire Q
);
endmodule

`default_nettype wire
