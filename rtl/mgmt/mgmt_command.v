// Management command engine, retry store and the only master of the register bus.
`default_nettype none

module mgmt_command #(
    parameter integer POLL_LIMIT_LOG2 = 30      // flash busy guard, 2^30 cycles (8.6 s)
) (
    input  wire        ref_clk,
    input  wire        ref_rst,

    // PAYLOAD
    input  wire        cmd_valid,
    input  wire [10:0] cmd_length,
    input  wire [31:0] cmd_source_ip,
    input  wire [15:0] cmd_source_port,
    output reg         cmd_take,
    output reg  [10:0] cmd_rd_addr,
    input  wire [7:0]  cmd_rd_data,

    // REPLY
    output reg         reply_wr,
    output reg  [8:0]  reply_wr_addr,
    output reg  [7:0]  reply_wr_data,
    output reg         cmd_done,
    output reg         reply_send,
    output reg  [8:0]  reply_length,

    // REGISTER BUS
    output reg         rb_req,
    output reg         rb_we,
    output reg  [15:0] rb_addr,
    output reg  [31:0] rb_wdata,
    input  wire        rb_ack,
    input  wire [31:0] rb_rdata,
    input  wire        rb_err,

    // COUNTER EVENTS
    output reg         count_executed,
    output reg         count_replayed,
    output reg         count_rejected,
    output reg         count_dropped
);

    localparam [15:0] MAGIC = 16'h4D43;

    localparam [7:0] OP_READ          = 8'h01;
    localparam [7:0] OP_WRITE         = 8'h02;
    localparam [7:0] OP_HIST_READ     = 8'h03;
    localparam [7:0] OP_FLASH_ID      = 8'h10;
    localparam [7:0] OP_FLASH_READ    = 8'h11;
    localparam [7:0] OP_FLASH_ERASE   = 8'h12;
    localparam [7:0] OP_FLASH_PROGRAM = 8'h13;
    localparam [7:0] OP_FLASH_CHECK   = 8'h14;
    localparam [7:0] OP_REBOOT        = 8'h15;

    localparam [7:0] STATUS_DONE      = 8'd0;
    localparam [7:0] STATUS_UNKNOWN   = 8'd1;
    localparam [7:0] STATUS_MALFORMED = 8'd2;
    localparam [7:0] STATUS_REGISTER  = 8'd3;
    localparam [7:0] STATUS_REFUSED   = 8'd4;
    localparam [7:0] STATUS_TIMEOUT   = 8'd5;
    localparam [7:0] STATUS_CHECK     = 8'd6;

    localparam [15:0] FLASH_STATUS   = 16'h4000;
    localparam [15:0] FLASH_ADDRESS  = 16'h4004;
    localparam [15:0] FLASH_LENGTH   = 16'h4008;
    localparam [15:0] FLASH_COMMAND  = 16'h400C;
    localparam [15:0] FLASH_ID       = 16'h4010;
    localparam [15:0] FLASH_CRC      = 16'h4014;
    localparam [15:0] FLASH_EXPECTED = 16'h4018;
    localparam [15:0] FLASH_PAGE     = 16'h4100;

    localparam [15:0] HIST_SELECT    = 16'h5000;
    localparam [15:0] HIST_BINS      = 16'h5800;

    // Steps of a command in the order they run, each opcode enabling some of them
    localparam [3:0] STEP_WAIT     = 4'd0;      // flash idle before anything is written
    localparam [3:0] STEP_LOOP_IN  = 4'd1;      // payload words to consecutive registers
    localparam [3:0] STEP_ADDRESS  = 4'd2;
    localparam [3:0] STEP_LENGTH   = 4'd3;
    localparam [3:0] STEP_EXPECTED = 4'd4;
    localparam [3:0] STEP_COMMAND  = 4'd5;
    localparam [3:0] STEP_POLL     = 4'd6;
    localparam [3:0] STEP_RESULT   = 4'd7;
    localparam [3:0] STEP_LOOP_OUT = 4'd8;      // consecutive registers to reply words
    localparam [3:0] STEP_REPLY    = 4'd9;

    localparam [3:0] S_IDLE     = 4'd0;
    localparam [3:0] S_HEADER   = 4'd1;
    localparam [3:0] S_CHECK    = 4'd2;
    localparam [3:0] S_JUDGE    = 4'd12;
    localparam [3:0] S_DECIDE   = 4'd3;
    localparam [3:0] S_NEXT     = 4'd4;
    localparam [3:0] S_FETCH    = 4'd5;
    localparam [3:0] S_ISSUE    = 4'd6;
    localparam [3:0] S_ACCESS   = 4'd7;
    localparam [3:0] S_STORE    = 4'd8;
    localparam [3:0] S_LOAD     = 4'd9;
    localparam [3:0] S_REPLY    = 4'd10;
    localparam [3:0] S_FINISH   = 4'd11;
    localparam [3:0] S_ANSWER   = 4'd13;
    localparam [3:0] S_APPLY    = 4'd14;
    localparam [3:0] S_BIN      = 4'd15;

    localparam [1:0] OUTCOME_EXECUTED = 2'd0;
    localparam [1:0] OUTCOME_REPLAYED = 2'd1;
    localparam [1:0] OUTCOME_REJECTED = 2'd2;
    localparam [1:0] OUTCOME_DROPPED  = 2'd3;

    reg [3:0]   state;
    reg [3:0]   step;
    reg [9:0]   steps_left;             // bit 0 enables the current step
    reg [1:0]   outcome;
    reg [7:0]   status;

    // COMMAND FIELDS
    // The header register takes the 16 command bytes and later gives out the 16 reply bytes.
    reg [127:0] header;
    reg [10:0]  length;
    reg [31:0]  source_ip;
    reg [15:0]  source_port;
    reg [31:0]  command_sequence;      // the header is shifted out before the store takes it

    wire [15:0] magic           = header[127:112];
    wire [7:0]  opcode          = header[111:104];
    wire [7:0]  count           = header[103:96];
    wire [31:0] sequence_number = header[95:64];
    wire [31:0] address         = header[63:32];
    wire [31:0] argument        = header[31:0];

    // RETRY STORE
    reg         stored_valid;
    reg [31:0]  stored_ip;
    reg [15:0]  stored_port;
    reg [31:0]  stored_sequence;
    reg [8:0]   stored_length;

    // VALIDITY
    // The field tests are registered in one cycle and combined by opcode in the next.
    reg magic_ok;
    reg retry;
    reg count_zero;
    reg count_one;
    reg count_in_range;
    reg length_header;                  // 16 bytes
    reg length_one_word;                // 20 bytes
    reg length_count_words;             // 16 + 4 x count bytes
    reg word_aligned;
    reg sector_aligned;
    reg inside_page;
    reg argument_length;                // a 24-bit byte count
    reg histogram_number;               // address [31:4] clear
    reg bins_inside;                    // first bin and count inside the 256 bins

    wire [8:0] page_end = {1'b0, address[7:0]} + {count[6:0], 2'b00};

    reg       known;
    reg       well_formed;
    reg [9:0] opcode_steps;

    always @* begin
        known = 1'b1;
        well_formed = count_zero && length_header;
        opcode_steps = 10'b10_0000_0000;
        case (opcode)
            OP_READ: begin
                well_formed = count_in_range && length_header && word_aligned;
                opcode_steps = 10'b11_0000_0000;
            end
            OP_WRITE: begin
                well_formed = count_in_range && length_count_words && word_aligned;
                opcode_steps = 10'b10_0000_0010;
            end
            OP_HIST_READ: begin
                well_formed = count_in_range && length_header && histogram_number && bins_inside;
                opcode_steps = 10'b11_0000_0100;
            end
            OP_FLASH_ID:
                opcode_steps = 10'b10_1110_0001;
            OP_FLASH_READ: begin
                well_formed = count_in_range && length_header;
                opcode_steps = 10'b11_0110_1101;
            end
            OP_FLASH_ERASE: begin
                well_formed = count_zero && length_header && sector_aligned;
                opcode_steps = 10'b10_0110_0101;
            end
            OP_FLASH_PROGRAM: begin
                well_formed = count_in_range && length_count_words && inside_page;
                opcode_steps = 10'b10_0110_1111;
            end
            OP_FLASH_CHECK: begin
                well_formed = count_one && length_one_word && argument_length;
                opcode_steps = 10'b10_1111_1101;
            end
            OP_REBOOT:
                opcode_steps = 10'b10_0110_0001;
            default:
                known = 1'b0;
        endcase
    end

    reg rejected_unknown;
    reg rejected_malformed;

    // WORD LOOPS AND ACCESSES
    reg [6:0]   word_index;
    reg [31:0]  word;
    reg [31:0]  result;
    reg [1:0]   byte_index;
    reg [8:0]   reply_pointer;
    reg [POLL_LIMIT_LOG2:0] poll_time;

    wire        register_opcode = opcode == OP_READ || opcode == OP_WRITE;
    wire [15:0] loop_base = register_opcode ? address[15:0] : FLASH_PAGE;
    // Registered, so it lags word_index by a cycle. No access or store ends within a cycle of a
    // change of word_index.
    reg         last_word;
    wire        words_out = opcode == OP_READ || opcode == OP_FLASH_READ;

    // HIST_READ
    // Each bin is read as its low word and then its high word, and leaves as 5 reply bytes.
    wire        histogram_opcode = opcode == OP_HIST_READ;
    wire [7:0]  bin = argument[7:0] + {1'b0, word_index};
    reg         bin_high;               // the next access reads the high word
    reg [2:0]   bin_top;                // count [34:32]

    reg [15:0] access_addr;
    reg        access_we;
    reg [31:0] access_wdata;

    always @* begin
        access_addr = FLASH_STATUS;
        access_we = 1'b0;
        access_wdata = word;
        case (step)
            STEP_LOOP_IN: begin
                access_addr = loop_base + {7'd0, word_index[6:0], 2'b00};
                access_we = 1'b1;
            end
            STEP_ADDRESS: begin
                access_addr = FLASH_ADDRESS;
                access_we = 1'b1;
                access_wdata = {8'd0, address[23:0]};
            end
            STEP_LENGTH: begin
                access_addr = FLASH_LENGTH;
                access_we = 1'b1;
                access_wdata = opcode == OP_FLASH_CHECK ? {8'd0, argument[23:0]}
                                                        : {23'd0, count[6:0], 2'b00};
            end
            STEP_EXPECTED: begin
                access_addr = FLASH_EXPECTED;
                access_we = 1'b1;
            end
            STEP_COMMAND: begin
                access_addr = FLASH_COMMAND;
                access_we = 1'b1;
                case (opcode)
                    OP_FLASH_ID:      access_wdata = 32'd1;
                    OP_FLASH_READ:    access_wdata = 32'd2;
                    OP_FLASH_PROGRAM: access_wdata = 32'd3;
                    OP_FLASH_ERASE:   access_wdata = 32'd4;
                    OP_FLASH_CHECK:   access_wdata = 32'd5;
                    default:          access_wdata = 32'hB007_0006;
                endcase
            end
            STEP_RESULT:
                access_addr = opcode == OP_FLASH_CHECK ? FLASH_CRC : FLASH_ID;
            STEP_LOOP_OUT:
                access_addr = loop_base + {7'd0, word_index[6:0], 2'b00};
            default: ;
        endcase

        // histogram select and bin words
        if (histogram_opcode)
            case (step)
                STEP_ADDRESS: begin
                    access_addr = HIST_SELECT;
                    access_wdata = {28'd0, address[3:0]};
                end
                STEP_LOOP_OUT:
                    access_addr = HIST_BINS | {5'd0, bin, bin_high, 2'b00};
                default: ;
            endcase
    end

    // PAYLOAD READS
    // Bytes are asked for in order from offset 0, so the read address only ever counts up.
    reg [4:0] ask_left;
    reg       asked;                // cmd_rd_addr names a wanted byte this cycle
    reg       arriving;             // the slot RAM reads it this cycle
    reg       landed;               // cmd_rd_data carries it this cycle
    reg [4:0] arrive_left;

    wire reading = state == S_HEADER || state == S_FETCH;
    wire last_arrival = landed && arrive_left == 5'd1;

    // BUS ANSWER
    reg        answer_err;
    reg [31:0] answer_rdata;
    reg [3:0]  answer_next;             // state after S_APPLY

    always @(posedge ref_clk) begin
        answer_err <= rb_err;
        answer_rdata <= rb_rdata;
    end

    // ENGINE
    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            state <= S_IDLE;
            step <= STEP_WAIT;
            steps_left <= 10'd0;
            outcome <= OUTCOME_EXECUTED;
            status <= STATUS_DONE;
            header <= 128'd0;
            length <= 11'd0;
            source_ip <= 32'd0;
            source_port <= 16'd0;
            command_sequence <= 32'd0;
            stored_valid <= 1'b0;
            stored_ip <= 32'd0;
            stored_port <= 16'd0;
            stored_sequence <= 32'd0;
            stored_length <= 9'd0;
            magic_ok <= 1'b0;
            retry <= 1'b0;
            count_zero <= 1'b0;
            count_one <= 1'b0;
            count_in_range <= 1'b0;
            length_header <= 1'b0;
            length_one_word <= 1'b0;
            length_count_words <= 1'b0;
            word_aligned <= 1'b0;
            sector_aligned <= 1'b0;
            inside_page <= 1'b0;
            argument_length <= 1'b0;
            histogram_number <= 1'b0;
            bins_inside <= 1'b0;
            bin_high <= 1'b0;
            bin_top <= 3'd0;
            rejected_unknown <= 1'b0;
            rejected_malformed <= 1'b0;
            word_index <= 7'd0;
            last_word <= 1'b0;
            word <= 32'd0;
            result <= 32'd0;
            byte_index <= 2'd0;
            reply_pointer <= 9'd0;
            poll_time <= {(POLL_LIMIT_LOG2 + 1){1'b0}};
            ask_left <= 5'd0;
            asked <= 1'b0;
            arriving <= 1'b0;
            landed <= 1'b0;
            arrive_left <= 5'd0;
            answer_next <= S_IDLE;
            cmd_take <= 1'b0;
            cmd_rd_addr <= 11'd0;
            reply_wr <= 1'b0;
            reply_wr_addr <= 9'd0;
            reply_wr_data <= 8'd0;
            cmd_done <= 1'b0;
            reply_send <= 1'b0;
            reply_length <= 9'd0;
            rb_req <= 1'b0;
            rb_we <= 1'b0;
            rb_addr <= 16'd0;
            rb_wdata <= 32'd0;
            count_executed <= 1'b0;
            count_replayed <= 1'b0;
            count_rejected <= 1'b0;
            count_dropped <= 1'b0;
        end else begin
            cmd_take <= 1'b0;
            cmd_done <= 1'b0;
            reply_send <= 1'b0;
            reply_wr <= 1'b0;
            count_executed <= 1'b0;
            count_replayed <= 1'b0;
            count_rejected <= 1'b0;
            count_dropped <= 1'b0;
            poll_time <= poll_time + 1'b1;
            last_word <= {1'b0, word_index} + 8'd1 == count;

            // payload byte pipeline
            arriving <= asked;
            landed <= arriving;
            asked <= 1'b0;
            if (reading && ask_left != 5'd0) begin
                cmd_rd_addr <= cmd_rd_addr + 11'd1;
                asked <= 1'b1;
                ask_left <= ask_left - 5'd1;
            end
            if (landed) begin
                arrive_left <= arrive_left - 5'd1;
                if (state == S_HEADER)
                    header <= {header[119:0], cmd_rd_data};
                else
                    word <= {word[23:0], cmd_rd_data};
            end

            case (state)
                // TAKE
                S_IDLE:
                    if (cmd_valid && !cmd_take && !cmd_done) begin
                        cmd_take <= 1'b1;
                        length <= cmd_length;
                        source_ip <= cmd_source_ip;
                        source_port <= cmd_source_port;
                        cmd_rd_addr <= 11'd0;
                        asked <= 1'b1;
                        ask_left <= 5'd15;
                        arrive_left <= 5'd16;
                        state <= S_HEADER;
                    end

                // HEADER
                // The length is judged from its register, to keep the network layer's output off
                // the path. Bytes already asked for by then are ignored.
                S_HEADER:
                    if (length < 11'd16) begin
                        outcome <= OUTCOME_DROPPED;
                        state <= S_FINISH;
                    end else if (last_arrival)
                        state <= S_CHECK;

                S_CHECK: begin
                    magic_ok <= magic == MAGIC;
                    retry <= stored_valid && stored_ip == source_ip && stored_port == source_port
                             && stored_sequence == sequence_number;
                    count_zero <= count == 8'd0;
                    count_one <= count == 8'd1;
                    count_in_range <= count != 8'd0 && count <= 8'd64;
                    length_header <= length == 11'd16;
                    length_one_word <= length == 11'd20;
                    length_count_words <= length == 11'd16 + {2'b00, count[6:0], 2'b00};
                    word_aligned <= address[1:0] == 2'd0;
                    sector_aligned <= address[15:0] == 16'd0;
                    inside_page <= page_end <= 9'd256;
                    argument_length <= argument[31:24] == 8'd0;
                    histogram_number <= address[31:4] == 28'd0;
                    bins_inside <= argument[31:8] == 24'd0
                                   && {1'b0, argument[7:0]} + {1'b0, count} <= 9'd256;
                    command_sequence <= sequence_number;
                    state <= S_JUDGE;
                end

                S_JUDGE: begin
                    rejected_unknown <= !known;
                    rejected_malformed <= !well_formed;
                    steps_left <= opcode_steps;
                    state <= S_DECIDE;
                end

                S_DECIDE: begin
                    step <= STEP_WAIT;
                    word_index <= 7'd0;
                    result <= 32'd0;
                    reply_pointer <= 9'd16;
                    bin_high <= 1'b0;
                    status <= STATUS_DONE;
                    outcome <= OUTCOME_EXECUTED;
                    if (!magic_ok) begin
                        outcome <= OUTCOME_DROPPED;
                        state <= S_FINISH;
                    end else if (retry) begin
                        outcome <= OUTCOME_REPLAYED;
                        state <= S_FINISH;
                    end else if (rejected_unknown) begin
                        outcome <= OUTCOME_REJECTED;
                        status <= STATUS_UNKNOWN;
                        state <= S_LOAD;
                    end else if (rejected_malformed) begin
                        outcome <= OUTCOME_REJECTED;
                        status <= STATUS_MALFORMED;
                        state <= S_LOAD;
                    end else
                        state <= S_NEXT;
                end

                // STEPS
                S_NEXT:
                    if (step == STEP_REPLY)
                        state <= S_LOAD;
                    else if (steps_left[0]) begin
                        word_index <= 7'd0;
                        poll_time <= {(POLL_LIMIT_LOG2 + 1){1'b0}};
                        if (step == STEP_LOOP_IN || step == STEP_EXPECTED) begin
                            ask_left <= 5'd4;
                            arrive_left <= 5'd4;
                            state <= S_FETCH;
                        end else
                            state <= S_ISSUE;
                    end else begin
                        step <= step + 4'd1;
                        steps_left <= steps_left >> 1;
                    end

                S_FETCH:
                    if (last_arrival)
                        state <= S_ISSUE;

                S_ISSUE: begin
                    rb_req <= 1'b1;
                    rb_we <= access_we;
                    rb_addr <= access_addr;
                    rb_wdata <= access_wdata;
                    state <= S_ACCESS;
                end

                // The answer is taken from registers a cycle after rb_ack, because the bus answer
                // comes from a select across the register bus and fans out to most of the engine.
                S_ACCESS:
                    if (rb_ack) begin
                        rb_req <= 1'b0;
                        state <= S_ANSWER;
                    end

                // The next state is decided here into answer_next and taken a cycle later, so the
                // step and answer decode that also builds the access address stays off the state
                // register.
                S_ANSWER: begin
                    state <= S_APPLY;
                    if (answer_err) begin
                        status <= STATUS_REGISTER;
                        answer_next <= S_LOAD;
                    end else if (histogram_opcode && step == STEP_LOOP_OUT) begin
                        bin_high <= !bin_high;
                        if (!bin_high) begin
                            word <= answer_rdata;
                            answer_next <= S_ISSUE;
                        end else begin
                            bin_top <= answer_rdata[2:0];
                            byte_index <= 2'd0;
                            answer_next <= S_BIN;
                        end
                    end else
                        case (step)
                            STEP_LOOP_IN: begin
                                word_index <= word_index + 7'd1;
                                if (last_word) begin
                                    step <= step + 4'd1;
                                    steps_left <= steps_left >> 1;
                                    answer_next <= S_NEXT;
                                end else begin
                                    ask_left <= 5'd4;
                                    arrive_left <= 5'd4;
                                    answer_next <= S_FETCH;
                                end
                            end

                            STEP_WAIT, STEP_POLL:
                                if (answer_rdata[0]) begin
                                    if (poll_time[POLL_LIMIT_LOG2]) begin
                                        status <= STATUS_TIMEOUT;
                                        answer_next <= S_LOAD;
                                    end else
                                        answer_next <= S_ISSUE;
                                end else if (step == STEP_POLL ? answer_rdata[2] : answer_rdata[4]) begin
                                    // The controller ignores every command once a reboot
                                    // is pending, so none is written.
                                    status <= STATUS_REFUSED;
                                    answer_next <= S_LOAD;
                                end else if (step == STEP_POLL && answer_rdata[3]) begin
                                    status <= STATUS_TIMEOUT;
                                    answer_next <= S_LOAD;
                                end else begin
                                    step <= step + 4'd1;
                                    steps_left <= steps_left >> 1;
                                    answer_next <= S_NEXT;
                                end

                            STEP_RESULT: begin
                                if (opcode == OP_FLASH_CHECK) begin
                                    result <= answer_rdata;
                                    if (answer_rdata != word)
                                        status <= STATUS_CHECK;
                                end else
                                    result <= {8'd0, answer_rdata[23:0]};
                                step <= step + 4'd1;
                                steps_left <= steps_left >> 1;
                                answer_next <= S_NEXT;
                            end

                            STEP_LOOP_OUT: begin
                                word <= answer_rdata;
                                byte_index <= 2'd0;
                                answer_next <= S_STORE;
                            end

                            default: begin
                                step <= step + 4'd1;
                                steps_left <= steps_left >> 1;
                                answer_next <= S_NEXT;
                            end
                        endcase
                end

                S_APPLY:
                    state <= answer_next;

                // REPLY DATA
                S_STORE: begin
                    reply_wr <= 1'b1;
                    reply_wr_addr <= reply_pointer;
                    reply_wr_data <= word[31:24];
                    word <= {word[23:0], 8'd0};
                    reply_pointer <= reply_pointer + 9'd1;
                    byte_index <= byte_index + 2'd1;
                    if (byte_index == 2'd3) begin
                        word_index <= word_index + 7'd1;
                        if (last_word) begin
                            step <= step + 4'd1;
                            steps_left <= steps_left >> 1;
                            state <= S_NEXT;
                        end else
                            state <= S_ISSUE;
                    end
                end

                // The top byte of a bin, then its low word through S_STORE
                S_BIN: begin
                    reply_wr <= 1'b1;
                    reply_wr_addr <= reply_pointer;
                    reply_wr_data <= {5'd0, bin_top};
                    reply_pointer <= reply_pointer + 9'd1;
                    state <= S_STORE;
                end

                // REPLY HEADER
                S_LOAD: begin
                    header <= {MAGIC, opcode | 8'h80, status, sequence_number, address,
                               register_opcode || opcode == OP_FLASH_READ || histogram_opcode
                               ? {25'd0, word_index} : result};
                    reply_length <= 9'd16 + (words_out ? {word_index, 2'b00} : 9'd0)
                                    + (histogram_opcode ? {word_index, 2'b00} + {2'd0, word_index}
                                                        : 9'd0);
                    reply_pointer <= 9'd0;
                    state <= S_REPLY;
                end

                S_REPLY: begin
                    reply_wr <= 1'b1;
                    reply_wr_addr <= reply_pointer;
                    reply_wr_data <= header[127:120];
                    header <= {header[119:0], 8'd0};
                    reply_pointer <= reply_pointer + 9'd1;
                    if (reply_pointer == 9'd15)
                        state <= S_FINISH;
                end

                // RELEASE
                S_FINISH: begin
                    cmd_done <= 1'b1;
                    reply_send <= outcome != OUTCOME_DROPPED;
                    if (outcome == OUTCOME_REPLAYED)
                        reply_length <= stored_length;
                    if (outcome == OUTCOME_EXECUTED || outcome == OUTCOME_REJECTED) begin
                        stored_valid <= 1'b1;
                        stored_ip <= source_ip;
                        stored_port <= source_port;
                        stored_sequence <= command_sequence;
                        stored_length <= reply_length;
                    end
                    count_executed <= outcome == OUTCOME_EXECUTED;
                    count_replayed <= outcome == OUTCOME_REPLAYED;
                    count_rejected <= outcome == OUTCOME_REJECTED;
                    count_dropped <= outcome == OUTCOME_DROPPED;
                    state <= S_IDLE;
                end

                default:
                    state <= S_IDLE;
            endcase
        end

endmodule

`default_nettype wire
