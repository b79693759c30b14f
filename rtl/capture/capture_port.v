// RGMII capture port: frame check, start stamp and crossing FIFO into the cell clock.
`default_nettype none

module capture_port #(
    parameter PORT = 0
) (
    input  wire        rx_clk,
    input  wire        rx_rst_in,
    input  wire [3:0]  rxd_rise,
    input  wire [3:0]  rxd_fall,
    input  wire        ctl_rise,
    input  wire        ctl_fall,

    input  wire [63:0] time_hold,
    input  wire        time_toggle,

    input  wire        cell_clk,
    input  wire        cell_rst,
    input  wire        port_reset_req,
    input  wire        xf_pop,
    output wire        xf_valid,
    output wire [71:0] xf_data,
    /* verilator lint_off SYNCASYNCNET */
    output wire        xf_in_reset,
    /* verilator lint_on SYNCASYNCNET */
    output reg         port_down
);

    /* verilator lint_off UNUSEDPARAM */
    localparam PORT_NUMBER = PORT;
    /* verilator lint_on UNUSEDPARAM */

    localparam [13:0] MAX_FRAME = 14'd9018;
    localparam [13:0] MIN_FRAME = 14'd64;
    localparam [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
    localparam [31:0] NS_PER_SECOND = 32'd1_000_000_000;
    localparam [5:0]  WATCHDOG_LIMIT = 6'd45;
    localparam [10:0] RECOVERY_CYCLES = 11'd1024;
    localparam [9:0]  DRAIN_CYCLES = 10'd640;        // 512 words at one a cycle, with margin
    localparam        RELOAD_DELAY = 10;             // rx_clk cycles between seeing a flip and using time_hold

    localparam [1:0] KIND_DATA = 2'd0;
    localparam [1:0] KIND_START = 2'd1;
    localparam [1:0] KIND_END = 2'd2;
    localparam [1:0] KIND_HORIZON = 2'd3;

    // RECEIVE RESETS
    // A port that goes down stops writing at once, and the receive reset, which also resets the
    // crossing FIFO as a unit, follows only once the cell domain has drained the FIFO.
    reg  receive_reset;
    wire rx_base_rst;
    wire rx_rst;
    wire stopped;

    reset_sync base_reset_sync (.clk(rx_clk), .rst_in(rx_rst_in), .rst_out(rx_base_rst));
    reset_sync port_reset_sync (.clk(rx_clk), .rst_in(rx_rst_in | receive_reset), .rst_out(rx_rst));
    sync_bits #(.RESET_VALUE(1'b1)) stop_to_rx (.clk(rx_clk), .rst(rx_rst), .d(port_down), .q(stopped));

    // LOST-CLOCK FLAG
    // Runs without a reset, because the watchdog must see the clock while the domain is held.
    reg [3:0] tick_count;
    reg       alive_flag;
    initial begin
        tick_count = 4'd0;
        alive_flag = 1'b0;
    end

    always @(posedge rx_clk) begin
        tick_count <= tick_count + 4'd1;
        if (tick_count == 4'd15)
            alive_flag <= ~alive_flag;
    end

    wire tick = tick_count == 4'd15;

    // TIME COPY
    // The wrap of each 8 ns step is known a cycle ahead, so the step is one adder deep.
    localparam [31:0] WRAP_AT = NS_PER_SECOND - 32'd8;
    localparam [31:0] WRAP_NEXT = NS_PER_SECOND - 32'd16;
    localparam [31:0] WRAP_STEP = 32'd8 - NS_PER_SECOND;     // modulo 2^32, one adder

    function [63:0] add_8ns;
        input [63:0] t;
        input        wrap;
        begin
            if (wrap)
                add_8ns = {t[63:32] + 32'd1, t[31:0] + WRAP_STEP};
            else
                add_8ns = {t[63:32], t[31:0] + 32'd8};
        end
    endfunction

    // a > b as the borrow of b - a, which leaves the carry chain without a LUT behind it
    function later;
        input [63:0] a;
        input [63:0] b;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [64:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            difference = {1'b0, b} - {1'b0, a};
            later = difference[64];
        end
    endfunction

    // Sampled every cycle and used only at a reload, which comes 88 ns or more after time_hold changed.
    reg  [63:0] hold_sample;
    reg  [63:0] hold_ahead;
    reg         hold_ahead_wrap;
    wire        hold_wrap = hold_sample[31:0] >= WRAP_AT;

    always @(posedge rx_clk) begin
        hold_sample <= time_hold;
        hold_ahead <= add_8ns(hold_sample, hold_wrap);
        hold_ahead_wrap <= !hold_wrap && hold_sample[31:0] >= WRAP_NEXT;
    end

    wire toggle_sync;
    sync_bits toggle_to_rx (.clk(rx_clk), .rst(rx_rst), .d(time_toggle), .q(toggle_sync));

    reg  [2:0]  primed;
    reg         toggle_seen;
    reg  [RELOAD_DELAY-1:0] flip_seen;    // a flip seen, waiting for time_hold to be long settled
    reg         reload;
    reg  [63:0] estimate;
    reg  [63:0] estimate_ahead;       // estimate plus 8 ns
    reg         estimate_wrap;
    reg  [63:0] copy;
    reg         copy_behind;          // estimate above copy
    reg  [1:0]  reloads_seen;
    reg         time_valid;

    // The copy takes max(copy, estimate) one cycle after the estimate, and whether the
    // estimate is above the copy is worked out a cycle ahead from register pairs only.
    wire hold_above_estimate = later(hold_sample, estimate);
    wire hold_above_copy = later(hold_sample, copy);
    wire ahead_above_copy = later(estimate_ahead, copy);
    wire behind_next = reload ? (copy_behind ? hold_above_estimate : hold_above_copy)
                              : (copy_behind | ahead_above_copy);

    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            primed <= 3'd0;
            toggle_seen <= 1'b0;
            flip_seen <= 0;
            reload <= 1'b0;
            estimate <= 64'd0;
            estimate_ahead <= 64'd8;
            estimate_wrap <= 1'b0;
            copy <= 64'd0;
            copy_behind <= 1'b0;
            reloads_seen <= 2'd0;
            time_valid <= 1'b0;
        end else begin
            primed <= {primed[1:0], 1'b1};
            toggle_seen <= toggle_sync;
            flip_seen <= {flip_seen[RELOAD_DELAY-2:0], primed[2] & (toggle_sync ^ toggle_seen)};
            reload <= flip_seen[RELOAD_DELAY-1];
            if (reload) begin
                estimate <= hold_sample;
                estimate_ahead <= hold_ahead;
                estimate_wrap <= hold_ahead_wrap;
            end else begin
                estimate <= estimate_ahead;
                estimate_ahead <= add_8ns(estimate_ahead, estimate_wrap);
                estimate_wrap <= !estimate_wrap && estimate_ahead[31:0] >= WRAP_NEXT;
            end

            // Before the first reload the copy runs up from zero unread, far below any reload
            copy_behind <= behind_next;
            if (copy_behind)
                copy <= estimate;
            // Valid once the first reload has reached the copy
            reloads_seen <= {reloads_seen[0], reloads_seen[0] | reload};
            time_valid <= reloads_seen[1];
        end

    // INPUT STAGE
    // No reset here, so the state machine never mistakes a reset value for an idle line.
    reg [7:0] in_byte;
    reg       in_dv;
    reg       in_er;
    reg       in_preamble;
    reg       in_sfd;
    initial begin
        in_byte = 8'd0;
        in_dv = 1'b0;
        in_er = 1'b0;
        in_preamble = 1'b0;
        in_sfd = 1'b0;
    end

    always @(posedge rx_clk) begin
        in_byte <= {rxd_fall, rxd_rise};
        in_dv <= ctl_rise;
        in_er <= ctl_rise ^ ctl_fall;
        in_preamble <= {rxd_fall, rxd_rise} == 8'h55;
        in_sfd <= {rxd_fall, rxd_rise} == 8'hD5;
    end

    // FCS
    function [31:0] crc_next;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 8; i = i + 1)
                c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
            crc_next = c;
        end
    endfunction

    // CROSSING FIFO
    wire [9:0]  fifo_free;
    /* verilator lint_off SYNCASYNCNET */
    wire        fifo_held;            // asserted asynchronously by a cell-side reset
    /* verilator lint_on SYNCASYNCNET */
    reg         write_en;
    reg  [1:0]  write_kind;
    reg  [63:0] write_payload;
    wire [5:0]  skip_count;
    wire [9:0]  fifo_count;

    crossing_buffer #(.WIDTH(72), .DEPTH_LOG2(9)) crossing_fifo (
        .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(write_en),
        .wr_data({write_kind, skip_count, write_payload}),
        .wr_free(fifo_free), .wr_in_reset(fifo_held),
        .rd_clk(cell_clk), .rd_rst(cell_rst), .rd_en(xf_pop), .rd_data(xf_data),
        .rd_valid(xf_valid), .rd_count(fifo_count), .rd_in_reset(xf_in_reset));

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_count = ^fifo_count;
    /* verilator lint_on UNUSEDSIGNAL */

    // Room thresholds are registered a cycle early for both outcomes of the write decided
    // meanwhile. Our own writes are counted exactly, and reads are seen one cycle later.
    wire [9:0] free_after_pending = fifo_free - {9'd0, write_en};
    reg  [3:0] room_flags;            // at least 4, 3, 3, 2 words (write, none, write, none)

    // The FIFO hold arrives asynchronously from a cell-side reset, so the frame logic only sees
    // it synchronized and issues no word while it is seen. A word dropped in the two cycles
    // before that belongs to the FIFO contents the reset throws away.
    wire held_sync;
    sync_bits held_to_rx (.clk(rx_clk), .rst(1'b0), .d(fifo_held), .q(held_sync));

    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst)
            room_flags <= 4'd0;
        else if (held_sync)
            room_flags <= 4'd0;
        else
            room_flags <= {free_after_pending >= 10'd4, free_after_pending >= 10'd3,
                           free_after_pending >= 10'd3, free_after_pending >= 10'd2};

    wire room_for_start = write_en ? room_flags[3] : room_flags[2];
    wire room_for_data = write_en ? room_flags[1] : room_flags[0];
    wire write_taken = write_en & ~held_sync;

    // FRAME STATE
    localparam [2:0] S_WAIT_IDLE = 3'd0;
    localparam [2:0] S_IDLE = 3'd1;
    localparam [2:0] S_PREAMBLE = 3'd2;
    localparam [2:0] S_FRAME = 3'd3;
    localparam [2:0] S_END = 3'd4;
    localparam [2:0] S_DISCARD = 3'd5;
    localparam [2:0] S_LATE_START = 3'd6;     // SFD came in the end-word cycle of the frame before

    reg  [2:0]  state;
    reg  [13:0] length;
    reg         at_max;
    reg  [31:0] crc;
    reg         crc_good;
    reg  [55:0] assembly;
    reg         aborted;
    reg         burst_error;      // RX_ER seen earlier in this RX_DV burst
    reg         frame_open;       // start word issued, end word not yet taken
    reg  [13:0] end_length;
    reg  [3:0]  end_status;       // aborted, oversize, runt, CRC to be checked
    reg         end_then_discard;
    reg  [63:0] late_stamp;

    wire [2:0]  byte_index = length[2:0];
    wire        is_sfd = in_dv && in_sfd;
    wire        frame_lost = held_sync & frame_open;
    wire        in_frame_byte = in_dv && !at_max;

    // A data word needs two free words, so a frame that runs out of room still gets its end word
    wire        word_due = in_frame_byte ? byte_index == 3'd7 : byte_index != 3'd0;
    wire        data_write = word_due && room_for_data;
    wire        truncated = word_due && !room_for_data;
    wire        frame_close = !in_frame_byte || truncated;
    wire        sfd_now = ((state == S_IDLE || state == S_PREAMBLE) && is_sfd || state == S_LATE_START)
                          && !stopped;
    wire        in_frame_state = state == S_FRAME || state == S_LATE_START;
    wire        start_write = sfd_now && time_valid && room_for_start;

    // Frames counted in the skip field this cycle
    wire sfd_skipped = !frame_lost && sfd_now && time_valid && !room_for_start;
    wire [1:0] skip_add = stopped ? 2'd0 : {1'b0, frame_lost} + {1'b0, sfd_skipped};

    // FRAME DATAPATH
    // Cleared between frames and stepped on every frame byte, unused while no frame is open.
    // RX_ER on a preamble byte or the SFD aborts the frame that the SFD starts, so aborted
    // leaves the SFD cycle with every error of the burst so far.
    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            length <= 14'd0;
            at_max <= 1'b0;
            crc <= 32'hFFFF_FFFF;
            crc_good <= 1'b0;
            assembly <= 56'd0;
            aborted <= 1'b0;
            burst_error <= 1'b0;
            end_length <= 14'd0;
            end_status <= 4'd0;
        end else begin
            crc_good <= crc == CRC_RESIDUE;
            burst_error <= in_dv && (burst_error || in_er);
            if (state == S_IDLE || state == S_PREAMBLE || state == S_END) begin
                length <= 14'd0;
                at_max <= 1'b0;
                crc <= 32'hFFFF_FFFF;
                assembly <= 56'd0;
                aborted <= in_dv && (burst_error || in_er);
            end else if (in_frame_state && in_frame_byte) begin
                length <= length + 14'd1;
                at_max <= length == MAX_FRAME - 14'd1;
                crc <= crc_next(crc, in_byte);
                aborted <= aborted | in_er;
                if (byte_index == 3'd7)
                    assembly <= 56'd0;
                else
                    assembly[8*byte_index +: 8] <= in_byte;
            end

            // End word for a close in this cycle
            if (in_frame_state) begin
                end_length <= truncated ? {length[13:3], 3'd0} : length;
                end_status <= truncated ? 4'b1000
                            : {aborted, in_dv, !in_dv && length < MIN_FRAME, !in_dv};
            end
        end

    // FRAME CONTROL
    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            state <= S_WAIT_IDLE;
            frame_open <= 1'b0;
            end_then_discard <= 1'b0;
            write_en <= 1'b0;
        end else begin
            if (start_write)
                frame_open <= 1'b1;
            else if (frame_lost || (write_taken && write_kind == KIND_END))
                frame_open <= 1'b0;

            case (state)
                S_WAIT_IDLE, S_DISCARD:
                    if (!in_dv)
                        state <= S_IDLE;

                S_IDLE, S_PREAMBLE:
                    if (!in_dv)
                        state <= S_IDLE;
                    else if (in_preamble)
                        state <= S_PREAMBLE;
                    else
                        state <= start_write ? S_FRAME : S_DISCARD;

                S_FRAME:
                    if (frame_lost)
                        state <= S_DISCARD;
                    else if (frame_close) begin
                        state <= S_END;
                        end_then_discard <= in_dv;
                    end

                S_END:
                    if (end_then_discard)
                        state <= S_DISCARD;
                    else if (!in_dv)
                        state <= S_IDLE;
                    else if (in_preamble)
                        state <= S_PREAMBLE;
                    else
                        state <= in_sfd ? S_LATE_START : S_DISCARD;

                // The start word goes out one cycle late, with the stamp of the SFD cycle
                S_LATE_START:
                    if (!start_write)
                        state <= in_dv ? S_DISCARD : S_IDLE;
                    else if (frame_close) begin
                        state <= S_END;
                        end_then_discard <= in_dv;
                    end else
                        state <= S_FRAME;

                default:
                    state <= S_WAIT_IDLE;
            endcase

            // Write requests, with horizon words on the 16-cycle tick between frames
            case (state)
                S_IDLE, S_PREAMBLE:
                    write_en <= start_write || (tick && time_valid && room_for_start && !is_sfd);
                S_FRAME:
                    write_en <= data_write && !frame_lost;
                S_END:
                    write_en <= !frame_lost;
                S_LATE_START:
                    write_en <= start_write;
                default:
                    write_en <= tick && time_valid && room_for_start;
            endcase

            // A port going down cuts the frame in progress and writes nothing more
            if (stopped) begin
                state <= S_WAIT_IDLE;
                frame_open <= 1'b0;
                write_en <= 1'b0;
            end
        end

    // The word itself follows the state alone and only matters when write_en is set
    always @(posedge rx_clk) begin
        if (state == S_END)
            late_stamp <= copy;

        case (state)
            S_END: begin
                write_kind <= KIND_END;
                write_payload <= {44'd0, end_status[3:1], end_status[0] & !crc_good, 2'd0, end_length};
            end
            S_FRAME: begin
                write_kind <= KIND_DATA;
                write_payload <= in_frame_byte ? {in_byte, assembly} : {8'd0, assembly};
            end
            S_LATE_START: begin
                write_kind <= KIND_START;
                write_payload <= late_stamp;
            end
            default: begin
                write_kind <= sfd_now ? KIND_START : KIND_HORIZON;
                write_payload <= copy;
            end
        endcase
    end

    // SKIP COUNT
    // Cleared only by the board reset, so frames skipped across a port reset are still reported.
    // A skip is added a cycle after it is decided, still before any later word is taken. A word
    // carries at most 63 of the skips not yet reported and leaves the rest for the words after it.
    reg  [1:0]  skip_pending;
    reg  [31:0] skip_total;
    reg         skip_full_field;      // skip_total is 63 or more
    reg         skip_saturated;
    wire [31:0] skip_base = write_taken && !skip_full_field ? 32'd0 : skip_total;
    wire [31:0] skip_step = write_taken && skip_full_field ? {30'd0, skip_pending} - 32'd63
                          : skip_saturated ? 32'd0 : {30'd0, skip_pending};

    // Whether the next count is 63 or more, from the count now and the change this cycle, so
    // that no compare follows the adder. The thresholds are bit tests, because a compare with a
    // constant takes a 32-bit carry chain of its own.
    wire        total_64 = skip_total[31:6] != 26'd0;
    wire        total_128 = skip_total[31:7] != 25'd0;
    wire        total_low_60 = &skip_total[5:2];        // [5:0] at least 60
    wire        total_low_124 = &skip_total[6:2];       // [6:0] at least 124
    reg         full_next;
    always @(*)
        case (skip_pending)
            2'd0:    full_next = write_taken ? skip_full_field && (total_128 || total_low_124 && skip_total[1])
                                             : total_64 || total_low_60 && (&skip_total[1:0]);
            2'd1:    full_next = write_taken ? skip_full_field && (total_128 || total_low_124 && (|skip_total[1:0]))
                                             : total_64 || total_low_60 && skip_total[1];
            default: full_next = write_taken ? skip_full_field && (total_128 || total_low_124)
                                             : total_64 || total_low_60 && (|skip_total[1:0]);
        endcase

    assign skip_count = skip_full_field ? 6'd63 : skip_total[5:0];

    always @(posedge rx_clk or posedge rx_base_rst)
        if (rx_base_rst) begin
            skip_pending <= 2'd0;
            skip_total <= 32'd0;
            skip_full_field <= 1'b0;
            skip_saturated <= 1'b0;
        end else begin
            skip_pending <= skip_add;
            skip_total <= skip_base + skip_step;
            skip_full_field <= full_next;
            skip_saturated <= &skip_total[31:3];
        end

    // LOST-CLOCK WATCHDOG
    wire       flag_sync;
    reg        flag_seen;
    reg  [5:0] silent_cycles;
    reg  [10:0] steady_cycles;        // since the last gap, saturating at RECOVERY_CYCLES

    sync_bits flag_to_cell (.clk(cell_clk), .rst(cell_rst), .d(alive_flag), .q(flag_sync));

    wire       flip = flag_sync ^ flag_seen;
    wire [5:0] silent_next = flip ? 6'd0
                           : (silent_cycles == WATCHDOG_LIMIT ? WATCHDOG_LIMIT : silent_cycles + 6'd1);
    wire       clock_lost = silent_next == WATCHDOG_LIMIT;
    wire       clock_steady = steady_cycles == RECOVERY_CYCLES;

    always @(posedge cell_clk or posedge cell_rst)
        if (cell_rst) begin
            flag_seen <= 1'b0;
            silent_cycles <= 6'd0;
            steady_cycles <= 11'd0;
        end else begin
            flag_seen <= flag_sync;
            silent_cycles <= silent_next;
            if (clock_lost)
                steady_cycles <= 11'd0;
            else if (!clock_steady)
                steady_cycles <= steady_cycles + 11'd1;
        end

    // PORT CONTROL
    localparam [1:0] P_UP = 2'd0;
    localparam [1:0] P_DRAIN = 2'd1;
    localparam [1:0] P_RESET = 2'd2;
    localparam [1:0] P_RELEASE = 2'd3;

    reg [1:0] port_state;
    reg [9:0] drain_cycles;

    always @(posedge cell_clk or posedge cell_rst)
        if (cell_rst) begin
            port_state <= P_UP;
            port_down <= 1'b0;
            receive_reset <= 1'b0;
            drain_cycles <= 10'd0;
        end else
            case (port_state)
                P_UP:
                    if (clock_lost || port_reset_req) begin
                        port_state <= P_DRAIN;
                        port_down <= 1'b1;
                        drain_cycles <= 10'd0;
                    end

                P_DRAIN: begin
                    drain_cycles <= drain_cycles + 10'd1;
                    if (drain_cycles == DRAIN_CYCLES - 10'd1) begin
                        port_state <= P_RESET;
                        receive_reset <= 1'b1;
                    end
                end

                P_RESET:
                    if (!port_reset_req && clock_steady && xf_in_reset) begin
                        port_state <= P_RELEASE;
                        receive_reset <= 1'b0;
                    end

                default:
                    // The read side leaves the unit reset only after the receive side has left it
                    if (clock_lost || port_reset_req) begin
                        port_state <= P_DRAIN;
                        drain_cycles <= 10'd0;
                    end else if (!xf_in_reset) begin
                        port_state <= P_UP;
                        port_down <= 1'b0;
                    end
            endcase

endmodule

`default_nettype wire
