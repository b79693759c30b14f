// Ingress writer of one port: crossing-FIFO words to cell chains and descriptors.
`default_nettype none

module ingress_writer (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,         // free list initialized and no flush running
    input  wire         flush,

    input  wire         xf_valid,
    input  wire [71:0]  xf_data,
    output wire         xf_pop,
    input  wire         xf_in_reset,
    input  wire         port_down,

    output wire         alloc_req,
    output wire [11:0]  alloc_prev,
    input  wire         alloc_gnt,
    input  wire [10:0]  alloc_cell,
    input  wire         alloc_empty,

    output wire         wr_req,
    output wire [12:0]  wr_addr,
    output wire [127:0] wr_data,
    input  wire         wr_gnt,

    output wire         discard_req,
    output wire [10:0]  discard_head,
    output wire [7:0]   discard_count,
    input  wire         discard_gnt,

    output wire         desc_push,
    output wire [107:0] desc_data,
    input  wire         desc_full,

    output reg  [63:0]  horizon,

    output reg          flush_frame,    // the flush cut a frame in progress

    output reg          event_valid,
    output reg  [2:0]   event_code,     // drop cause, or EV_QUEUED
    output reg  [13:0]  event_length,
    output reg  [5:0]   event_skipped,

    output reg          hist_valid,     // with event_valid of a counted frame
    output reg  [7:0]   hist_length_bin,
    output reg          hist_interval_valid,
    output reg  [7:0]   hist_interval_bin
);

    // EVENT CODES
    localparam [2:0] EV_CRC = 3'd0, EV_RUNT = 3'd1, EV_OVERSIZE = 3'd2, EV_ABORT = 3'd3,
                     EV_NO_CELL = 3'd4, EV_NO_DESCRIPTOR = 3'd5, EV_LOST_CLOCK = 3'd6,
                     EV_QUEUED = 3'd7;

    localparam [1:0] KIND_DATA = 2'd0, KIND_START = 2'd1, KIND_END = 2'd2, KIND_HORIZON = 2'd3;
    localparam [1:0] IDLE = 2'd0, FRAME = 2'd1, SKIP = 2'd2, FINISH = 2'd3;

    reg [1:0]   stream;
    reg [10:0]  word_count;         // data words of the frame so far
    reg [63:0]  low_word;
    reg [13:0]  frame_length;

    reg [10:0]  chain_head;
    reg [10:0]  chain_tail;
    reg [7:0]   chain_cells;
    reg         chain_drop;         // hand the chain to the discard path once nothing is pending
    reg         alloc_pending;

    reg         pair_full;          // buffer word formed, not yet in the write stage
    reg [12:0]  pair_addr;
    reg [127:0] pair_word;
    reg         write_pending;
    reg [12:0]  write_addr;
    reg [127:0] write_word;

    reg         discard_pending;
    reg [10:0]  discard_first;
    reg [7:0]   discard_cells;

    // Wide registers load a cycle after the take, from a copy of the word and flags registered
    // at the take, so the pop decision drives no wide enable.
    reg         load_low;
    reg         load_pair;
    reg         load_last;          // end word closing an odd word count
    reg         load_start;
    reg         load_horizon;
    reg [63:0]  in_payload;
    reg [12:0]  in_addr;

    wire [1:0]  kind = xf_data[71:70];
    wire [5:0]  skipped = xf_data[69:64];
    wire [63:0] payload = xf_data[63:0];
    wire [3:0]  status = payload[19:16];

    assign alloc_req = alloc_pending;
    assign alloc_prev = {chain_cells != 8'd0, chain_tail};
    assign wr_req = write_pending;
    assign wr_addr = write_addr;
    assign wr_data = write_word;
    assign discard_req = discard_pending;
    assign discard_head = discard_first;
    assign discard_count = discard_cells;

    // DROP TRIGGERS

    // A refusal is acted on a cycle after it arrives, from a register of the writer's own, so the
    // route from the allocator never reaches the crossing-FIFO read. No word can be taken in
    // between, because the frame waits for its cell.
    // A frame refused a cell skips its words and is counted at its end word. Until then it is
    // still a frame in progress for a lost clock, a cutting start word and a flush.
    reg  refused;
    reg  refused_frame;
    wire in_frame = (stream == FRAME) | (stream == FINISH);
    wire open_frame = in_frame | (stream == SKIP) & refused_frame;
    wire lost = enable & open_frame & (xf_in_reset | port_down);
    wire no_cell = enable & (stream == FRAME) & refused;
    wire drop_now = lost | no_cell;

    // POP DECISION

    wire pair_valid = pair_full | load_pair | load_last;
    wire words_out = pair_valid | write_pending;
    wire chain_free = (chain_cells == 8'd0) & ~chain_drop & ~alloc_pending & ~words_out;
    wire low_half = ~word_count[0];
    wire needs_cell = (word_count[2:0] == 3'd0);
    // The pair is loaded a cycle after the take, and it is free then unless a load is already on
    // its way or the word in it cannot move on to the write stage.
    wire pair_ready = ~alloc_pending & ~load_pair & ~load_last & ~(pair_full & write_pending);

    reg take;
    always @* begin
        take = 1'b0;
        if (enable & xf_valid & ~xf_in_reset & ~drop_now)
            case (stream)
                IDLE:
                    take = (kind != KIND_START) | port_down | chain_free;
                FRAME:
                    case (kind)
                        KIND_DATA:    take = low_half ? ~(needs_cell & alloc_pending) : pair_ready;
                        KIND_END:     take = pair_ready;
                        KIND_HORIZON: take = 1'b1;
                        default:      take = 1'b0;
                    endcase
                SKIP:
                    take = (kind != KIND_START);
                default:
                    take = 1'b0;
            endcase
    end

    assign xf_pop = take;

    // A start word that arrives without the end word of the frame before it means that frame was
    // cut at the receive side, so the old frame is closed here and the start word is left for IDLE.
    wire start_cuts_frame = enable & xf_valid & ~xf_in_reset & ~drop_now & (kind == KIND_START)
                          & ((stream == FRAME) | (stream == SKIP));

    wire bad_end = take & (stream == FRAME) & (kind == KIND_END) & (status != 4'd0);
    wire good_end = take & (stream == FRAME) & (kind == KIND_END) & (status == 4'd0);
    wire refused_end = take & (stream == SKIP) & refused_frame & (kind == KIND_END);
    wire finish_ready = enable & (stream == FINISH) & ~words_out & ~lost;
    wire push_now = finish_ready & ~desc_full;

    reg [2:0] bad_cause;
    always @*
        if (status[3])
            bad_cause = EV_ABORT;
        else if (status[2])
            bad_cause = EV_OVERSIZE;
        else if (status[1])
            bad_cause = EV_RUNT;
        else
            bad_cause = EV_CRC;

    assign desc_push = push_now;
    assign desc_data = {19'd0, frame_length, chain_head, horizon};

    // STREAM STATE

    always @(posedge clk)
        if (rst) begin
            stream <= IDLE;
            word_count <= 11'd0;
        end else if (flush) begin
            if (stream == FRAME)
                stream <= SKIP;
            else if (stream == FINISH)
                stream <= IDLE;
        end else if (lost) begin
            stream <= (stream != FINISH && !xf_in_reset) ? SKIP : IDLE;
        end else if (no_cell) begin
            stream <= SKIP;
        end else if (start_cuts_frame) begin
            stream <= IDLE;
        end else if (enable & (stream == SKIP) & xf_in_reset) begin
            stream <= IDLE;
        end else if (take) begin
            case (stream)
                IDLE:
                    if (kind == KIND_START) begin
                        stream <= port_down ? SKIP : FRAME;
                        word_count <= 11'd0;
                    end
                FRAME:
                    if (kind == KIND_DATA)
                        word_count <= word_count + 11'd1;
                    else if (kind == KIND_END)
                        stream <= (status == 4'd0) ? FINISH : IDLE;
                SKIP:
                    if (kind == KIND_END)
                        stream <= IDLE;
                default: ;
            endcase
        end else if (finish_ready) begin
            stream <= IDLE;
        end

    // A start stamp or a later horizon word becomes the horizon a cycle after it was taken
    always @(posedge clk)
        if (rst)
            horizon <= 64'd0;
        else if (load_start | load_horizon & (in_payload > horizon))
            horizon <= in_payload;

    always @(posedge clk)
        if (load_low)
            low_word <= in_payload;

    always @(posedge clk)
        if (rst | flush)
            refused_frame <= 1'b0;
        else if (no_cell & ~lost)
            refused_frame <= 1'b1;
        else if (lost | refused_end | start_cuts_frame)
            refused_frame <= 1'b0;

    always @(posedge clk)
        if (good_end | refused_end)
            frame_length <= payload[13:0];

    // CELL CHAIN

    wire alloc_start = take & (stream == FRAME) & (kind == KIND_DATA) & low_half & needs_cell;
    // A chain set to drop belongs to a frame already closed, so no new drop meets a hand-over
    wire hand_over = chain_drop & ~alloc_pending & ~words_out & ~discard_pending;
    reg  pushed;                    // the chain went with a descriptor last cycle
    wire drop_chain = lost & in_frame | no_cell | bad_end | (finish_ready & desc_full)
                    | start_cuts_frame & (stream == FRAME);

    always @(posedge clk)
        if (rst | flush) begin
            chain_cells <= 8'd0;
            chain_drop <= 1'b0;
            alloc_pending <= 1'b0;
            refused <= 1'b0;
            discard_pending <= 1'b0;
            pushed <= 1'b0;
        end else begin
            pushed <= push_now;

            if (alloc_pending & alloc_gnt) begin
                chain_tail <= alloc_cell;
                if (chain_cells == 8'd0)
                    chain_head <= alloc_cell;
            end

            if (alloc_start)
                alloc_pending <= 1'b1;
            else if (alloc_gnt | alloc_empty)
                alloc_pending <= 1'b0;
            refused <= alloc_pending & alloc_empty & ~alloc_gnt;

            if (pushed | hand_over)
                chain_cells <= 8'd0;
            else if (alloc_pending & alloc_gnt)
                chain_cells <= chain_cells + 8'd1;

            if (drop_chain)
                chain_drop <= 1'b1;
            else if (hand_over)
                chain_drop <= 1'b0;

            if (hand_over & (chain_cells != 8'd0)) begin
                discard_pending <= 1'b1;
                discard_first <= chain_head;
                discard_cells <= chain_cells;
            end else if (discard_gnt) begin
                discard_pending <= 1'b0;
            end
        end

    // PAIR AND WRITE STAGES
    // The word is formed next to the pop logic and moved into the write stage on register
    // conditions alone, because the write stage sits toward the buffer and is wide.

    wire take_data = take & (stream == FRAME) & (kind == KIND_DATA);
    wire move = pair_full & (~write_pending | wr_gnt);

    always @(posedge clk) begin
        in_payload <= payload;
        in_addr <= {chain_tail, word_count[2:1]};
    end

    always @(posedge clk)
        if (rst) begin
            load_low <= 1'b0;
            load_pair <= 1'b0;
            load_last <= 1'b0;
            load_start <= 1'b0;
            load_horizon <= 1'b0;
        end else begin
            load_low <= take_data & low_half;
            load_pair <= take_data & ~low_half;
            load_last <= good_end & word_count[0];
            load_start <= take & (stream == IDLE) & (kind == KIND_START) & ~port_down & ~flush;
            load_horizon <= take & (stream == IDLE) & (kind == KIND_HORIZON) & ~flush;
        end

    always @(posedge clk)
        if (rst) begin
            pair_full <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            if (load_pair | load_last)
                pair_full <= 1'b1;
            else if (move)
                pair_full <= 1'b0;

            if (move)
                write_pending <= 1'b1;
            else if (wr_gnt)
                write_pending <= 1'b0;
        end

    // An end word closes an odd word count, and the upper half of that last buffer word is zero
    always @(posedge clk)
        if (load_pair | load_last) begin
            pair_addr <= in_addr;
            pair_word <= {in_payload & {64{load_pair}}, low_word};
        end

    always @(posedge clk)
        if (move) begin
            write_addr <= pair_addr;
            write_word <= pair_word;
        end

    // FLUSH COUNT
    // A frame whose start word was taken and that was neither dropped nor queued is cut by a flush

    always @(posedge clk)
        flush_frame <= ~rst & flush & open_frame;

    // EVENTS
    // The causes are registered first and coded a cycle later, away from the pop decision

    reg       seen_drop;
    reg       seen_bad;
    reg [2:0] seen_cause;
    reg       seen_down_start;
    reg       seen_finish;
    reg       seen_full;
    reg       seen_no_cell;

    always @(posedge clk)
        if (rst) begin
            seen_drop <= 1'b0;
            seen_bad <= 1'b0;
            seen_down_start <= 1'b0;
            seen_finish <= 1'b0;
            seen_no_cell <= 1'b0;
        end else begin
            seen_drop <= lost | start_cuts_frame & open_frame;
            seen_bad <= bad_end | refused_end & (status != 4'd0);
            seen_cause <= bad_cause;
            seen_down_start <= take & (stream == IDLE) & (kind == KIND_START) & port_down;
            seen_finish <= finish_ready;
            seen_full <= desc_full;
            seen_no_cell <= refused_end & (status == 4'd0);
        end

    wire seen_counted = ~seen_drop & ~seen_bad & ~seen_down_start & (seen_finish | seen_no_cell);

    always @(posedge clk)
        if (rst) begin
            event_valid <= 1'b0;
            event_skipped <= 6'd0;
        end else begin
            event_valid <= 1'b0;
            event_skipped <= take ? skipped : 6'd0;
            event_length <= frame_length;
            if (seen_drop) begin
                event_valid <= 1'b1;
                event_code <= EV_LOST_CLOCK;
            end else if (seen_bad) begin
                event_valid <= 1'b1;
                event_code <= seen_cause;
            end else if (seen_down_start) begin
                event_valid <= 1'b1;
                event_code <= EV_LOST_CLOCK;
            end else if (seen_no_cell) begin
                event_valid <= 1'b1;
                event_code <= EV_NO_CELL;
            end else if (seen_finish) begin
                event_valid <= 1'b1;
                event_code <= seen_full ? EV_NO_DESCRIPTOR : EV_QUEUED;
            end
        end

    // LENGTH BIN
    // Written as bit tests and one adder, because compares and adders each take a carry chain.
    // From 64 to 127 bytes the bin is L[5:0] / 8 rounded up. From 128 to 1,518 both table rows
    // come to 1 + L / 16. From 1,519 on the bin is 72 + (L + 17) / 64, where the 17 carries into
    // L[13:6] once L[5:0] reaches 47.
    wire [13:0] length = frame_length;
    wire        length_short = length[13:7] == 7'd0;
    wire        length_long = (length[13:11] != 3'd0) | length[10] & (length[9] | (&length[8:4]))
                            | (length == 14'd1519);
    reg  [7:0]  length_base;
    reg         length_carry;

    always @*
        if (length_short) begin
            length_base = {5'd0, length[5:3]};
            length_carry = |length[2:0];
        end else if (length_long) begin
            length_base = length[13:6];
            length_carry = length[5] & (length[4] | (&length[3:0]));
        end else begin
            length_base = length[11:4];
            length_carry = 1'b1;
        end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]  length_sum = {length_base, 1'b1}
                           + {1'b0, length_long, 2'd0, length_long, 3'd0, length_carry};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]  length_bin = length_sum[8:1];

    // INTERVAL PIPELINE
    // Runs freely on the horizon and the previous counted stamp. Both hold from two cycles after
    // the start word until the frame's event, and a counted frame's event comes at least ten cycles
    // after its start word, so the bin has settled well before it is taken.
    reg  [63:0] previous_stamp;
    reg         previous_valid;         // a counted frame since the reset or the port was down
    reg  [31:0] seconds_step;
    reg  [31:0] nanoseconds_step;       // modulo 2^32, negative across a second boundary
    reg         interval_far;           // seconds differ by 3 or more
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [31:0] interval;               // v, of which bits 2 to 0 never reach a bin
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [2:0]  group_top;              // 5 less the group of the highest set bit
    reg  [2:0]  group_below;            // group_top - 1
    reg  [6:0]  group_window;           // that group's four bits and the three below
    reg         interval_under;
    reg         interval_over;
    reg  [4:0]  octave;
    reg  [2:0]  mantissa;
    reg         code_under;
    reg         code_over;
    reg  [7:0]  interval_bin;

    always @(posedge clk) begin
        seconds_step <= horizon[63:32] - previous_stamp[63:32];
        nanoseconds_step <= horizon[31:0] - previous_stamp[31:0];
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] second_value = seconds_step[1] ? 32'd2_000_000_000
                             : seconds_step[0] ? 32'd1_000_000_000 : 32'd0;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        interval_far <= (seconds_step[31:2] != 30'd0) | (seconds_step[1:0] == 2'd3);
        interval <= nanoseconds_step + second_value;
    end

    // The highest set bit of v[29:9] is found in two steps. Its group of four (29-26, 25-22,
    // 21-18, 17-14, 13-10, and bit 9 alone) is picked first with the three bits below it, then the
    // bit within the group.
    wire [5:0] group_any = {interval[29:26] != 4'd0, interval[25:22] != 4'd0,
                            interval[21:18] != 4'd0, interval[17:14] != 4'd0,
                            interval[13:10] != 4'd0, interval[9]};

    always @(posedge clk) begin
        interval_under <= interval[31:9] == 23'd0;
        interval_over <= interval_far | (interval[31:30] != 2'd0);
        casez (group_any)
            6'b1?????: begin group_top <= 3'd5; group_below <= 3'd4; group_window <= interval[29:23]; end
            6'b01????: begin group_top <= 3'd4; group_below <= 3'd3; group_window <= interval[25:19]; end
            6'b001???: begin group_top <= 3'd3; group_below <= 3'd2; group_window <= interval[21:15]; end
            6'b0001??: begin group_top <= 3'd2; group_below <= 3'd1; group_window <= interval[17:11]; end
            6'b00001?: begin group_top <= 3'd1; group_below <= 3'd0; group_window <= interval[13:7]; end
            default:   begin group_top <= 3'd0; group_below <= 3'd0; group_window <= interval[9:3]; end
        endcase
    end

    // With the highest bit p places below the group's top, the octave is 4 group_top - p
    reg [1:0] position;
    reg [4:0] octave_next;
    reg [2:0] mantissa_next;
    always @* begin
        casez (group_window[6:4])
            3'b1??:  position = 2'd0;
            3'b01?:  position = 2'd1;
            3'b001:  position = 2'd2;
            default: position = 2'd3;
        endcase
        case (position)
            2'd0:    mantissa_next = group_window[5:3];
            2'd1:    mantissa_next = group_window[4:2];
            2'd2:    mantissa_next = group_window[3:1];
            default: mantissa_next = group_window[2:0];
        endcase
        case (position)
            2'd0:    octave_next = {group_top, 2'd0};
            2'd1:    octave_next = {group_below, 2'd3};
            2'd2:    octave_next = {group_below, 2'd2};
            default: octave_next = {group_below, 2'd1};
        endcase
    end

    // The bin is {octave, mantissa} + 1, with the increment spelled out so it takes no carry chain
    wire       mantissa_full = &mantissa;
    wire [2:0] mantissa_up = {mantissa[2] ^ (mantissa[1] & mantissa[0]), mantissa[1] ^ mantissa[0],
                              ~mantissa[0]};
    wire [4:0] octave_carry = {&octave[3:0], &octave[2:0], &octave[1:0], octave[0], 1'b1}
                            & {5{mantissa_full}};
    wire [4:0] octave_up = octave ^ octave_carry;

    always @(posedge clk) begin
        octave <= octave_next;
        mantissa <= mantissa_next;
        code_under <= interval_under;
        code_over <= interval_over;
        interval_bin <= code_over ? 8'd169 : code_under ? 8'd0 : {octave_up, mantissa_up};
    end

    // HISTOGRAM EVENT
    // The previous stamp is taken from the horizon in the cycle the cause is seen, while the
    // horizon still holds this frame's start stamp; the next start word lands a cycle later.
    always @(posedge clk)
        if (rst) begin
            previous_valid <= 1'b0;
            previous_stamp <= 64'd0;
        end else if (port_down | xf_in_reset) begin
            previous_valid <= 1'b0;
        end else if (seen_counted) begin
            previous_valid <= 1'b1;
            previous_stamp <= horizon;
        end

    always @(posedge clk)
        if (rst) begin
            hist_valid <= 1'b0;
            hist_interval_valid <= 1'b0;
        end else begin
            hist_valid <= seen_counted;
            hist_interval_valid <= seen_counted & previous_valid;
        end

    always @(posedge clk) begin
        hist_length_bin <= length_bin;
        hist_interval_bin <= interval_bin;
    end

endmodule

`default_nettype wire
