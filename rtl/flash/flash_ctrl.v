// Configuration flash controller: page window, read, program, erase, CRC check and reboot.
`default_nettype none

module flash_ctrl #(
    parameter [23:0] PRIMARY_BASE = 24'h000000,
    parameter [23:0] PROTECT_BASE = 24'h800000,         // shipping image from here to the end
    parameter [23:0] SETTINGS_BASE = 24'hFE0000,        // board settings sector, left writable
    parameter [7:0]  TICK_CYCLES = 8'd125,              // 1 us of ref_clk
    parameter [22:0] PROGRAM_TIMEOUT_US = 23'd10_000,
    parameter [22:0] ERASE_TIMEOUT_US = 23'd4_000_000,
    parameter [17:0] REBOOT_DELAY = 18'd131072          // ref_clk cycles from command to PROGRAMN
) (
    input  wire        ref_clk,
    input  wire        ref_rst,

    input  wire        lb_req,
    input  wire        lb_we,
    input  wire [11:0] lb_addr,
    input  wire [31:0] lb_wdata,
    output reg  [31:0] lb_rdata,

    output wire        flash_clk,
    output wire        flash_cs_n,
    output wire [3:0]  flash_dq_out,
    output wire [3:0]  flash_dq_drive,
    input  wire [3:0]  flash_dq_in,

    output reg         programn
);

    localparam [11:0] ADDR_STATUS   = 12'h000;
    localparam [11:0] ADDR_ADDRESS  = 12'h004;
    localparam [11:0] ADDR_LENGTH   = 12'h008;
    localparam [11:0] ADDR_COMMAND  = 12'h00C;
    localparam [11:0] ADDR_ID       = 12'h010;
    localparam [11:0] ADDR_CRC      = 12'h014;
    localparam [11:0] ADDR_EXPECTED = 12'h018;
    localparam [11:0] ADDR_REFUSED  = 12'h01C;

    localparam [3:0] CMD_READ_ID = 4'd1;
    localparam [3:0] CMD_READ    = 4'd2;
    localparam [3:0] CMD_PROGRAM = 4'd3;
    localparam [3:0] CMD_ERASE   = 4'd4;
    localparam [3:0] CMD_CHECK   = 4'd5;
    localparam [3:0] CMD_REBOOT  = 4'd6;
    localparam [15:0] REBOOT_KEY = 16'hB007;

    localparam [7:0] OP_READ_ID      = 8'h9F;
    localparam [7:0] OP_QUAD_READ    = 8'h6B;
    localparam [7:0] OP_WRITE_ENABLE = 8'h06;
    localparam [7:0] OP_PAGE_PROGRAM = 8'h02;
    localparam [7:0] OP_SECTOR_ERASE = 8'hD8;
    localparam [7:0] OP_READ_STATUS  = 8'h05;

    localparam [2:0] STEP_SEND     = 3'd0;
    localparam [2:0] STEP_RECEIVE  = 3'd1;
    localparam [2:0] STEP_QUAD     = 3'd2;
    localparam [2:0] STEP_DUMMY    = 3'd3;
    localparam [2:0] STEP_DESELECT = 3'd4;

    localparam [4:0] S_IDLE          = 5'd0;
    localparam [4:0] S_DECODE        = 5'd1;
    localparam [4:0] S_JUDGE         = 5'd2;
    localparam [4:0] S_ID_COMMAND    = 5'd3;
    localparam [4:0] S_ID_DATA       = 5'd4;
    localparam [4:0] S_READ_COMMAND  = 5'd5;
    localparam [4:0] S_ADDRESS       = 5'd6;
    localparam [4:0] S_DUMMY         = 5'd7;
    localparam [4:0] S_QUAD_DATA     = 5'd8;
    localparam [4:0] S_POLL_COMMAND  = 5'd9;
    localparam [4:0] S_POLL_DATA     = 5'd10;
    localparam [4:0] S_POLL_END      = 5'd11;
    localparam [4:0] S_POLL_WAIT     = 5'd12;
    localparam [4:0] S_WREN_COMMAND  = 5'd13;
    localparam [4:0] S_WREN_END      = 5'd14;
    localparam [4:0] S_WRITE_COMMAND = 5'd15;
    localparam [4:0] S_PROGRAM_DATA  = 5'd16;
    localparam [4:0] S_END           = 5'd17;
    localparam [4:0] S_FINISH        = 5'd18;

    // STEP ENGINE
    reg        step_valid;
    reg  [2:0] step_kind;
    reg  [7:0] step_byte;
    wire       step_ready;
    wire       spi_running;
    wire       rx_valid;
    wire [7:0] rx_byte;

    flash_spi spi (
        .ref_clk(ref_clk), .ref_rst(ref_rst),
        .step_valid(step_valid), .step_kind(step_kind), .step_byte(step_byte),
        .step_ready(step_ready), .running(spi_running),
        .rx_valid(rx_valid), .rx_byte(rx_byte),
        .flash_clk(flash_clk), .flash_cs_n(flash_cs_n), .flash_dq_out(flash_dq_out),
        .flash_dq_drive(flash_dq_drive), .flash_dq_in(flash_dq_in));

    wire step_take = step_valid && step_ready;
    wire step_free = !step_valid || step_take;
    wire spi_idle = !step_valid && !spi_running;

    // REGISTERS
    reg [23:0] address;
    reg [23:0] length;
    reg [31:0] expected;
    reg [23:0] flash_id;
    reg [31:0] check_crc;
    reg [31:0] refused_count;
    reg        busy;
    reg        check_good;
    reg        refused;
    reg        timed_out;
    reg        reboot_pending;

    integer select;

    // WRITE STAGE
    // A write acts from these registers a cycle after lb_req, because the decoder sits across the
    // die. Its target, command code and reboot key are decoded on the way in, so that only the
    // stage and the controller's own state meet at the sequence's enables. The decoder leaves at
    // least one idle cycle after every access, so a read never sees a write before it has acted.
    reg        write_valid;
    reg [7:2]  write_addr;
    reg [31:0] write_data;
    reg        write_start;             // command codes 1 to 5
    reg        write_reboot;
    reg        write_key;
    reg        write_window;
    reg [7:0]  write_register;          // by address bits [4:2]

    wire lb_write = lb_req && lb_we;
    wire lb_command = lb_write && lb_addr == ADDR_COMMAND;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            write_valid <= 1'b0;
            write_addr <= 6'd0;
            write_data <= 32'd0;
            write_start <= 1'b0;
            write_reboot <= 1'b0;
            write_key <= 1'b0;
            write_window <= 1'b0;
            write_register <= 8'd0;
        end else begin
            write_valid <= lb_write;
            write_addr <= lb_addr[7:2];
            write_data <= lb_wdata;
            write_start <= lb_command && lb_wdata[3:0] >= CMD_READ_ID && lb_wdata[3:0] <= CMD_CHECK;
            write_reboot <= lb_command && lb_wdata[3:0] == CMD_REBOOT;
            write_key <= lb_wdata[31:16] == REBOOT_KEY;
            write_window <= lb_write && lb_addr[11:8] == 4'h1;
            for (select = 0; select < 8; select = select + 1)
                write_register[select] <= lb_write && lb_addr[11:5] == 7'd0 && lb_addr[1:0] == 2'd0
                                          && lb_addr[4:2] == select[2:0];
        end

    // READ STAGE
    // A read is taken into registers of its own in the same way and answered a cycle later, two
    // cycles after lb_req, so the window's read port and the register select see only local
    // registers. The register of a read is decoded one-hot into the stage.
    reg        read_valid;
    reg        read_window;
    reg [7:0]  read_register;           // by address bits [4:2]
    reg [7:2]  read_addr;

    integer    read_select;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            read_valid <= 1'b0;
            read_window <= 1'b0;
            read_register <= 8'd0;
            read_addr <= 6'd0;
        end else begin
            read_valid <= lb_req && !lb_we;
            read_window <= lb_req && !lb_we && lb_addr[11:8] == 4'h1;
            for (read_select = 0; read_select < 8; read_select = read_select + 1)
                read_register[read_select] <= lb_req && !lb_we && lb_addr[11:8] != 4'h1
                                              && lb_addr[4:2] == read_select[2:0];
            read_addr <= lb_addr[7:2];
        end

    wire command_open = !busy && !reboot_pending;
    wire [3:0] command_code = write_data[3:0];
    wire command_starts = write_start && command_open;
    wire reboot_write = write_reboot && command_open;
    wire reboot_allowed = write_key && check_good;

    // OPERATION STATE
    reg [4:0]  state;
    reg [4:0]  after_address;
    reg [3:0]  operation;
    reg [24:0] op_last;                 // last byte touched, one bit wider to catch a wrap
    reg        length_zero;
    reg        length_over_page;
    reg        length_over_slot;
    reg [23:0] remaining;
    reg        remaining_last;          // remaining is 1
    reg [1:0]  address_byte;
    reg [7:0]  byte_index;
    reg        polling_after_write;
    reg        write_in_progress;

    // The protected area runs from the shipping image to the end of the flash, so a range touches
    // it exactly when its last byte is at or above the base. A program that would wrap past the
    // end counts too. The settings sector inside it stays writable, and a program counts as inside
    // the sector only when its first and last bytes both are.
    wire settings_sector = address[23:16] == SETTINGS_BASE[23:16];
    wire sector_protected = {address[23:16], 16'hFFFF} >= PROTECT_BASE && !settings_sector;
    wire program_protected = !length_zero && op_last >= {1'b0, PROTECT_BASE} &&
                             !(settings_sector && op_last[24:16] == {1'b0, SETTINGS_BASE[23:16]});
    wire page_crossing = op_last[24:8] != {1'b0, address[23:8]};
    wire is_program = operation == CMD_PROGRAM;
    localparam [23:0] SLOT_BYTES = PROTECT_BASE - PRIMARY_BASE;

    // The range and its flags follow the registers in every cycle, two stages behind, so that no
    // compare sits in front of the judgement. The registers change only while idle, and a command
    // is judged two cycles after its write stage, so even a write in the cycle before the command
    // has reached the flags by then.
    reg        sector_refused;
    reg        program_refused;
    reg        page_refused;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            op_last <= 25'd0;
            length_zero <= 1'b0;
            length_over_page <= 1'b0;
            length_over_slot <= 1'b0;
            sector_refused <= 1'b0;
            program_refused <= 1'b0;
            page_refused <= 1'b0;
        end else begin
            op_last <= {1'b0, address} + {1'b0, length} - 25'd1;
            length_zero <= length == 24'd0;
            length_over_page <= length > 24'd256;
            length_over_slot <= length > SLOT_BYTES;
            sector_refused <= sector_protected;
            program_refused <= program_protected;
            page_refused <= length_zero || length_over_page || page_crossing;
        end

    // TIMER
    // A microsecond count bounds each wait for the flash's write-in-progress bit.
    localparam [7:0] TICK_LAST = TICK_CYCLES - 8'd1;

    reg  [7:0]  tick_count;
    reg  [22:0] left_us;
    reg         timer_restart;

    wire        timer_expired = left_us == 23'd0;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            tick_count <= 8'd0;
            left_us <= 23'd0;
        end else if (timer_restart) begin
            tick_count <= 8'd0;
            left_us <= is_program ? PROGRAM_TIMEOUT_US : ERASE_TIMEOUT_US;
        end else if (tick_count == TICK_LAST) begin
            tick_count <= 8'd0;
            if (!timer_expired)
                left_us <= left_us - 23'd1;
        end else
            tick_count <= tick_count + 8'd1;

    // PAGE WINDOW
    // The local bus has the read port in cycles when it reads the window, and the program sequence
    // fetches its next word in any other cycle.
    reg         fetch_request;
    reg  [5:0]  fetch_index;
    reg  [31:0] program_word;
    reg         program_word_valid;

    wire        window_write = write_window && !busy;
    wire        fetch_issue = fetch_request;
    wire [31:0] window_read_data;
    wire [31:0] window_bus_data;

    // A byte from a read command is written a cycle after it arrives, from registers, to keep the
    // sequence's state out of the window's write enables. The command stays busy for at least a
    // deselect step after its last byte, so the window is complete when busy falls. Bus writes
    // still land at the end of the write stage, because the bus can read the word back in the
    // next cycle.
    reg         rx_write;
    reg  [5:0]  rx_index;
    reg  [3:0]  rx_lanes;
    reg  [7:0]  rx_data;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            rx_write <= 1'b0;
            rx_index <= 6'd0;
            rx_lanes <= 4'd0;
            rx_data <= 8'd0;
        end else begin
            rx_write <= rx_valid && operation == CMD_READ;
            rx_index <= byte_index[7:2];
            rx_lanes <= 4'b1000 >> byte_index[1:0];
            rx_data <= rx_byte;
        end

    flash_window window (
        .clk(ref_clk),
        .write_enable(window_write || rx_write),
        .write_index(rx_write ? rx_index : write_addr[7:2]),
        .write_lanes(rx_write ? rx_lanes : 4'b1111),
        .write_data(rx_write ? {4{rx_data}} : write_data),
        .read_index(fetch_index),
        .read_data(window_read_data),
        .bus_index(read_addr[7:2]),
        .bus_data(window_bus_data));

    // CRC
    // One bit a cycle, least significant first. The first bit is folded in as the byte arrives and
    // the other seven follow, so a byte takes eight cycles, the shortest spacing of quad bytes.
    localparam [31:0] CRC_POLY = 32'hEDB8_8320;
    reg  [31:0] crc_state;
    reg  [6:0]  crc_data;
    reg  [2:0]  crc_bits_left;

    wire        crc_busy = crc_bits_left != 3'd0;
    wire        crc_take = rx_valid && operation == CMD_CHECK;
    wire        crc_in = crc_take ? rx_byte[0] : crc_data[0];
    wire [31:0] crc_next = {1'b0, crc_state[31:1]} ^ ((crc_state[0] ^ crc_in) ? CRC_POLY : 32'd0);
    wire [31:0] crc_final = ~crc_state;

    // SEQUENCE
    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            state <= S_IDLE;
            after_address <= S_IDLE;
            operation <= 4'd0;
            remaining <= 24'd0;
            remaining_last <= 1'b0;
            address_byte <= 2'd0;
            byte_index <= 8'd0;
            polling_after_write <= 1'b0;
            write_in_progress <= 1'b0;
            step_valid <= 1'b0;
            step_kind <= STEP_DESELECT;
            step_byte <= 8'd0;
            busy <= 1'b0;
            check_good <= 1'b0;
            refused <= 1'b0;
            timed_out <= 1'b0;
            refused_count <= 32'd0;
            flash_id <= 24'd0;
            check_crc <= 32'd0;
            timer_restart <= 1'b0;
            fetch_request <= 1'b0;
            fetch_index <= 6'd0;
            program_word <= 32'd0;
            program_word_valid <= 1'b0;
            crc_state <= 32'hFFFF_FFFF;
            crc_data <= 7'd0;
            crc_bits_left <= 3'd0;
        end else begin
            timer_restart <= 1'b0;
            if (step_take)
                step_valid <= 1'b0;

            // Word fetch for the program sequence
            if (fetch_issue) begin
                fetch_request <= 1'b0;
                program_word <= window_read_data;
                program_word_valid <= 1'b1;
            end

            // Received bytes other than those for the window and the CRC
            if (rx_valid && operation == CMD_READ_ID)
                flash_id <= {flash_id[15:0], rx_byte};
            if (rx_valid && operation == CMD_READ)
                byte_index <= byte_index + 8'd1;
            if (rx_valid && (is_program || operation == CMD_ERASE))
                write_in_progress <= rx_byte[0];

            if (crc_take) begin
                crc_state <= crc_next;
                crc_data <= rx_byte[7:1];
                crc_bits_left <= 3'd7;
            end else if (crc_busy) begin
                crc_state <= crc_next;
                crc_data <= {1'b0, crc_data[6:1]};
                crc_bits_left <= crc_bits_left - 3'd1;
            end

            case (state)
                S_IDLE:
                    if (command_starts) begin
                        busy <= 1'b1;
                        refused <= 1'b0;
                        timed_out <= 1'b0;
                        operation <= command_code;
                        state <= S_DECODE;
                    end

                S_DECODE: begin
                    remaining <= length;
                    remaining_last <= length == 24'd1;
                    byte_index <= 8'd0;
                    address_byte <= 2'd0;
                    crc_state <= 32'hFFFF_FFFF;
                    state <= S_JUDGE;
                end

                S_JUDGE:
                    case (operation)
                        CMD_READ_ID: begin
                            remaining <= 24'd3;
                            remaining_last <= 1'b0;
                            state <= S_ID_COMMAND;
                        end
                        CMD_READ:
                            if (length_zero || length_over_page) begin
                                refused <= 1'b1;
                                state <= S_FINISH;
                            end else begin
                                after_address <= S_DUMMY;
                                state <= S_READ_COMMAND;
                            end
                        CMD_CHECK:
                            if (length_zero || length_over_slot) begin
                                refused <= 1'b1;
                                state <= S_FINISH;
                            end else begin
                                after_address <= S_DUMMY;
                                state <= S_READ_COMMAND;
                            end
                        CMD_PROGRAM:
                            if (program_refused) begin
                                refused <= 1'b1;
                                refused_count <= refused_count + 32'd1;
                                state <= S_FINISH;
                            end else if (page_refused) begin
                                refused <= 1'b1;
                                state <= S_FINISH;
                            end else begin
                                check_good <= 1'b0;
                                fetch_request <= 1'b1;
                                fetch_index <= 6'd0;
                                program_word_valid <= 1'b0;
                                after_address <= S_PROGRAM_DATA;
                                polling_after_write <= 1'b0;
                                timer_restart <= 1'b1;
                                state <= S_POLL_COMMAND;
                            end
                        default:
                            if (sector_refused) begin
                                refused <= 1'b1;
                                refused_count <= refused_count + 32'd1;
                                state <= S_FINISH;
                            end else begin
                                check_good <= 1'b0;
                                after_address <= S_END;
                                polling_after_write <= 1'b0;
                                timer_restart <= 1'b1;
                                state <= S_POLL_COMMAND;
                            end
                    endcase

                // Read ID: 9Fh then three bytes
                S_ID_COMMAND:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_SEND;
                        step_byte <= OP_READ_ID;
                        state <= S_ID_DATA;
                    end

                S_ID_DATA:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_RECEIVE;
                        remaining <= remaining - 24'd1;
                        remaining_last <= remaining == 24'd2;
                        if (remaining_last)
                            state <= S_END;
                    end

                // Quad output fast read: 6Bh, address, 8 dummy clocks, a byte every 2 clocks
                S_READ_COMMAND:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_SEND;
                        step_byte <= OP_QUAD_READ;
                        state <= S_ADDRESS;
                    end

                S_ADDRESS:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_SEND;
                        case (address_byte)
                            2'd0:    step_byte <= address[23:16];
                            2'd1:    step_byte <= address[15:8];
                            default: step_byte <= address[7:0];
                        endcase
                        address_byte <= address_byte + 2'd1;
                        if (address_byte == 2'd2)
                            state <= after_address;
                    end

                S_DUMMY:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_DUMMY;
                        state <= S_QUAD_DATA;
                    end

                S_QUAD_DATA:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_QUAD;
                        remaining <= remaining - 24'd1;
                        remaining_last <= remaining == 24'd2;
                        if (remaining_last)
                            state <= S_END;
                    end

                // Status polling until write-in-progress clears
                S_POLL_COMMAND:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_SEND;
                        step_byte <= OP_READ_STATUS;
                        state <= S_POLL_DATA;
                    end

                S_POLL_DATA:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_RECEIVE;
                        state <= S_POLL_END;
                    end

                S_POLL_END:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_DESELECT;
                        state <= S_POLL_WAIT;
                    end

                S_POLL_WAIT:
                    if (spi_idle) begin
                        if (!write_in_progress)
                            state <= polling_after_write ? S_FINISH : S_WREN_COMMAND;
                        else if (timer_expired) begin
                            timed_out <= 1'b1;
                            state <= S_FINISH;
                        end else
                            state <= S_POLL_COMMAND;
                    end

                // Write enable, then the program or erase command
                S_WREN_COMMAND:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_SEND;
                        step_byte <= OP_WRITE_ENABLE;
                        state <= S_WREN_END;
                    end

                S_WREN_END:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_DESELECT;
                        state <= S_WRITE_COMMAND;
                    end

                S_WRITE_COMMAND:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_SEND;
                        step_byte <= is_program ? OP_PAGE_PROGRAM : OP_SECTOR_ERASE;
                        state <= S_ADDRESS;
                    end

                S_PROGRAM_DATA:
                    if (step_free && program_word_valid) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_SEND;
                        case (byte_index[1:0])
                            2'd0:    step_byte <= program_word[31:24];
                            2'd1:    step_byte <= program_word[23:16];
                            2'd2:    step_byte <= program_word[15:8];
                            default: step_byte <= program_word[7:0];
                        endcase
                        byte_index <= byte_index + 8'd1;
                        remaining <= remaining - 24'd1;
                        remaining_last <= remaining == 24'd2;
                        if (byte_index[1:0] == 2'd3) begin
                            program_word_valid <= 1'b0;
                            fetch_request <= 1'b1;
                            fetch_index <= byte_index[7:2] + 6'd1;
                        end
                        if (remaining_last)
                            state <= S_END;
                    end

                S_END:
                    if (step_free) begin
                        step_valid <= 1'b1;
                        step_kind <= STEP_DESELECT;
                        if (operation == CMD_PROGRAM || operation == CMD_ERASE) begin
                            polling_after_write <= 1'b1;
                            timer_restart <= 1'b1;
                            state <= S_POLL_COMMAND;
                        end else
                            state <= S_FINISH;
                    end

                S_FINISH:
                    if (spi_idle && !crc_busy) begin
                        if (operation == CMD_CHECK && !refused) begin
                            check_crc <= crc_final;
                            check_good <= address == PRIMARY_BASE && crc_final == expected;
                        end
                        busy <= 1'b0;
                        state <= S_IDLE;
                    end

                default:
                    state <= S_IDLE;
            endcase

            if (reboot_write) begin
                refused <= !reboot_allowed;
                timed_out <= 1'b0;
            end
        end

    // REBOOT
    localparam [17:0] REBOOT_LAST = REBOOT_DELAY - 18'd1;

    reg [17:0] reboot_count;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            reboot_pending <= 1'b0;
            reboot_count <= 18'd0;
            programn <= 1'b1;
        end else begin
            if (reboot_write && reboot_allowed) begin
                reboot_pending <= 1'b1;
                reboot_count <= REBOOT_LAST;
            end else if (reboot_pending && reboot_count != 18'd0)
                reboot_count <= reboot_count - 18'd1;

            // Held low until the device clears its own configuration.
            if (reboot_pending && reboot_count == 18'd0)
                programn <= 1'b0;
        end

    // REGISTER READS
    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst)
            lb_rdata <= 32'd0;
        else if (read_window)
            lb_rdata <= window_bus_data;
        else if (read_valid)
            lb_rdata <= {32{read_register[ADDR_STATUS[4:2]]}}
                            & {27'd0, reboot_pending, timed_out, refused, check_good, busy}
                      | {32{read_register[ADDR_ADDRESS[4:2]]}} & {8'd0, address}
                      | {32{read_register[ADDR_LENGTH[4:2]]}} & {8'd0, length}
                      | {32{read_register[ADDR_ID[4:2]]}} & {8'd0, flash_id}
                      | {32{read_register[ADDR_CRC[4:2]]}} & check_crc
                      | {32{read_register[ADDR_EXPECTED[4:2]]}} & expected
                      | {32{read_register[ADDR_REFUSED[4:2]]}} & refused_count;

    // REGISTER WRITES
    // A running command works from these registers, so they change only while idle.
    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            address <= 24'd0;
            length <= 24'd0;
            expected <= 32'd0;
        end else if (write_valid && !busy) begin
            if (write_register[ADDR_ADDRESS[4:2]])
                address <= write_data[23:0];
            if (write_register[ADDR_LENGTH[4:2]])
                length <= write_data[23:0];
            if (write_register[ADDR_EXPECTED[4:2]])
                expected <= write_data;
        end

endmodule

`default_nettype wire
