// Management RGMII receive: frame bytes with start, end and cut marks into the receive FIFO.
`default_nettype none

module mgmt_rx (
    input  wire       mgmt_rx_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire       mgmt_rx_rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [3:0] rxd_rise,
    input  wire [3:0] rxd_fall,
    input  wire       ctl_rise,
    input  wire       ctl_fall,

    input  wire       ref_clk,
    input  wire       ref_rst,
    input  wire       word_take,
    output wire       word_valid,
    output wire [9:0] word,
    /* verilator lint_off SYNCASYNCNET */
    output wire       fifo_held
    /* verilator lint_on SYNCASYNCNET */
);

    // Word kinds in [9:8]. An end word carries {overflow, rx_error} in [1:0], a cut word is
    // written after a receive reset that fell inside a frame.
    localparam [1:0] KIND_DATA = 2'd0;
    localparam [1:0] KIND_FIRST = 2'd1;
    localparam [1:0] KIND_END = 2'd2;
    localparam [1:0] KIND_CUT = 2'd3;

    // INPUT STAGE
    reg [7:0] in_byte;
    reg       in_dv;
    reg       in_er;
    initial begin
        in_byte = 8'd0;
        in_dv = 1'b0;
        in_er = 1'b0;
    end

    always @(posedge mgmt_rx_clk) begin
        in_byte <= {rxd_fall, rxd_rise};
        in_dv <= ctl_rise;
        in_er <= ctl_rise ^ ctl_fall;
    end

    // RECEIVE FIFO
    // Sixteen words in distributed RAM are enough, because the reference side reads every cycle
    // except the five after each frame end. The receive clock then drives no block RAM, which keeps
    // it off the global lines that block RAM clocks need.
    reg        write_en;
    reg  [9:0] write_word;
    wire [4:0] fifo_free;
    /* verilator lint_off SYNCASYNCNET */
    wire       write_held;
    /* verilator lint_on SYNCASYNCNET */
    wire [4:0] fifo_count;

    async_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) receive_fifo (
        .wr_clk(mgmt_rx_clk), .wr_rst(mgmt_rx_rst), .wr_en(write_en), .wr_data(write_word),
        .wr_free(fifo_free), .wr_in_reset(write_held),
        .rd_clk(ref_clk), .rd_rst(ref_rst), .rd_en(word_take), .rd_data(word),
        .rd_valid(word_valid), .rd_count(fifo_count), .rd_in_reset(fifo_held));

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_count = ^fifo_count;
    /* verilator lint_on UNUSEDSIGNAL */

    // The hold can come asynchronously from a reference reset, so it is only used synchronized
    wire held_sync;
    sync_bits held_to_rx (.clk(mgmt_rx_clk), .rst(1'b0), .d(write_held), .q(held_sync));

    // Room flags are registered from the count of the cycle before, which leaves out at most two
    // of our own writes, so a data word needs four free words and an end or cut word three.
    reg room_for_data;
    reg room_for_end;

    always @(posedge mgmt_rx_clk or posedge mgmt_rx_rst)
        if (mgmt_rx_rst) begin
            room_for_data <= 1'b0;
            room_for_end <= 1'b0;
        end else begin
            room_for_data <= fifo_free >= 5'd4;
            room_for_end <= fifo_free >= 5'd3;
        end

    // FRAME STATE
    localparam [1:0] S_IDLE = 2'd0;
    localparam [1:0] S_PREAMBLE = 2'd1;
    localparam [1:0] S_FRAME = 2'd2;
    localparam [1:0] S_DISCARD = 2'd3;

    reg  [1:0] state;
    reg        first_pending;
    reg        rx_error;
    reg        burst_error;         // RX_ER seen earlier in this RX_DV burst
    reg        overflow;

    // Kept through the reset without being cleared, so a frame cut by the reset is reported
    // once the FIFO runs again. The reset is sampled here as a level on purpose.
    reg        frame_shadow;
    reg        cut_pending;
    initial begin
        frame_shadow = 1'b0;
        cut_pending = 1'b0;
    end

    wire in_sfd = in_dv && in_byte == 8'hD5;
    wire in_preamble = in_dv && in_byte == 8'h55;
    // A frame is only started once the FIFO takes words and any cut word has gone
    wire can_start = !held_sync && !cut_pending;
    wire starting = (state == S_IDLE || state == S_PREAMBLE) && in_sfd && can_start;
    wire frame_next = state == S_FRAME ? in_dv : starting;
    wire cut_now = cut_pending && !held_sync && state != S_FRAME && room_for_end;

    always @(posedge mgmt_rx_clk)
        if (mgmt_rx_rst) begin
            cut_pending <= cut_pending | frame_shadow;
            frame_shadow <= 1'b0;
        end else begin
            if (cut_now)
                cut_pending <= 1'b0;
            frame_shadow <= frame_next;
        end

    always @(posedge mgmt_rx_clk or posedge mgmt_rx_rst)
        if (mgmt_rx_rst) begin
            state <= S_IDLE;
            first_pending <= 1'b0;
            rx_error <= 1'b0;
            burst_error <= 1'b0;
            overflow <= 1'b0;
            write_en <= 1'b0;
            write_word <= 10'd0;
        end else begin
            write_en <= 1'b0;
            burst_error <= in_dv && (burst_error || in_er);
            case (state)
                S_IDLE, S_PREAMBLE:
                    if (!in_dv)
                        state <= S_IDLE;
                    else if (starting) begin
                        // RX_ER on a preamble byte or the SFD makes the frame a receive error
                        state <= S_FRAME;
                        first_pending <= 1'b1;
                        rx_error <= burst_error || in_er;
                        overflow <= 1'b0;
                    end else if (in_preamble)
                        state <= S_PREAMBLE;
                    else
                        state <= S_DISCARD;

                S_FRAME:
                    if (!in_dv) begin
                        state <= S_IDLE;
                        write_en <= room_for_end;
                        write_word <= {KIND_END, 6'd0, overflow, rx_error};
                    end else if (room_for_data && !overflow) begin
                        write_en <= 1'b1;
                        write_word <= {first_pending ? KIND_FIRST : KIND_DATA, in_byte};
                        first_pending <= 1'b0;
                        rx_error <= rx_error | in_er;
                    end else begin
                        overflow <= 1'b1;
                        rx_error <= rx_error | in_er;
                    end

                default:
                    if (!in_dv)
                        state <= S_IDLE;
            endcase

            if (cut_now) begin
                write_en <= 1'b1;
                write_word <= {KIND_CUT, 8'd1};
            end
        end

endmodule

`default_nettype wire
