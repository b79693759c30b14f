// Behavioural model of a 128-Mbit quad SPI NOR flash, written for simulation only.
`timescale 1ps/1ps
`default_nettype none

// The edge process and the busy process share the status bits and the array, and the output
// delays are intra-assignment delays, so these warnings are expected in this model.
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */

module qspi_flash #(
    parameter [23:0] JEDEC_ID = 24'h5A4018,     // model ID, capacity code 8'h18 is 2^24 bytes
    parameter integer ADDRESS_BITS = 24,        // 16 MB

    // CLOCKING LIMITS
    parameter integer SCK_MIN_NS = 10,          // every command but 03h, up to 100 MHz
    parameter integer READ_SCK_MIN_NS = 20,     // data phase of 03h, up to 50 MHz
    parameter integer SCK_PULSE_MIN_NS = 4,     // SCK high time and low time
    parameter integer CS_HIGH_MIN_NS = 20,      // cs_n high between commands

    // OUTPUT TIMING
    parameter integer OUTPUT_HOLD_NS = 1,       // old bit held after the falling SCK edge
    parameter integer OUTPUT_VALID_NS = 7,      // new bit valid after the falling SCK edge
    parameter integer DUMMY_CLOCKS = 8,         // 0Bh and 6Bh

    // Busy times are the typical figures of a 128-Mbit part divided by 100, so that a program
    // takes 7 us instead of 0.7 ms. A testbench that times out on the real figures overrides them.
    parameter integer PAGE_PROGRAM_NS = 7000,
    parameter integer ERASE_4K_NS = 450000,
    parameter integer ERASE_64K_NS = 1500000
) (
    input  wire       sck,
    input  wire       cs_n,
    inout  wire [3:0] dq                        // dq[0] SI, dq[1] SO, dq[3:2] data in quad output
);

    localparam integer SIZE = 1 << ADDRESS_BITS;

    // COMMANDS
    localparam [7:0] WRITE_ENABLE = 8'h06;
    localparam [7:0] WRITE_DISABLE = 8'h04;
    localparam [7:0] READ_STATUS = 8'h05;
    localparam [7:0] READ_ID = 8'h9F;
    localparam [7:0] READ = 8'h03;
    localparam [7:0] FAST_READ = 8'h0B;
    localparam [7:0] QUAD_OUTPUT_READ = 8'h6B;
    localparam [7:0] PAGE_PROGRAM = 8'h02;
    localparam [7:0] ERASE_4K = 8'h20;
    localparam [7:0] ERASE_64K = 8'hD8;
    localparam [7:0] RESET_ENABLE = 8'h66;
    localparam [7:0] RESET = 8'h99;

    // PUBLIC STATE
    reg [7:0] memory [0:SIZE-1] /*verilator public*/;
    integer error_count /*verilator public*/;   // errors seen, the first PRINTED_ERRORS printed
    integer ignored_count /*verilator public*/; // program and erase commands ignored without WEL
    integer program_count /*verilator public*/;
    integer erase_count /*verilator public*/;
    reg busy /*verilator public*/;
    reg write_enable /*verilator public*/;

    // COMMAND STATE
    reg [7:0] command;
    reg [31:0] shift_in;
    integer rising_count;                       // SCK rising edges since cs_n fell
    reg [ADDRESS_BITS-1:0] address;
    reg ignore_rest;                            // command refused, wait for cs_n high
    reg reset_armed;
    reg [7:0] page_data [0:255];
    reg page_written [0:255];
    integer page_bytes;

    // OPERATION IN PROGRESS
    reg [7:0] operation;
    reg [ADDRESS_BITS-1:0] operation_address;
    reg [7:0] operation_data [0:255];
    reg operation_written [0:255];
    event operation_start;

    // CLOCKING CHECKS
    time last_rise;
    time last_fall;
    time last_cs_rise;
    reg have_rise;
    reg have_fall;

    // OUTPUT DRIVER
    reg [3:0] out_value;
    reg [3:0] out_enable;
    reg sck_previous;
    reg cs_previous;

    assign dq[0] = out_enable[0] ? out_value[0] : 1'bz;
    assign dq[1] = out_enable[1] ? out_value[1] : 1'bz;
    assign dq[2] = out_enable[2] ? out_value[2] : 1'bz;
    assign dq[3] = out_enable[3] ? out_value[3] : 1'bz;

    // A clock that is too fast raises an error on every edge, which filled gigabytes of log in a
    // boot of a whole image, so only the first errors are printed. The count goes on.
    localparam integer PRINTED_ERRORS = 1000;

    task flash_error;
        input [8*64-1:0] text;
        begin
            error_count = error_count + 1;
            if (error_count <= PRINTED_ERRORS)
                $display("[%0t] FLASH ERROR %0s (command %02h, %0d clocks)", $time, text, command,
                         rising_count);
            if (error_count == PRINTED_ERRORS)
                $display("[%0t] FLASH ERROR lines stop here, later errors are only counted", $time);
        end
    endtask

    // SETUP AND TESTBENCH ACCESS
    task clear_memory;
        integer i;
        begin
            for (i = 0; i < SIZE; i = i + 1)
                memory[i] = 8'hFF;
        end
    endtask

    task load_hex;
        input [8*256-1:0] file_name;
        input [31:0] start;
        begin
            $readmemh(file_name, memory, start);
        end
    endtask

    task write_byte;
        input [31:0] byte_address;
        input [7:0] value;
        begin
            memory[byte_address[ADDRESS_BITS-1:0]] = value;
        end
    endtask

    function [7:0] read_byte;
        input [31:0] byte_address;
        begin
            read_byte = memory[byte_address[ADDRESS_BITS-1:0]];
        end
    endfunction

    initial begin
        clear_memory;
        error_count = 0;
        ignored_count = 0;
        program_count = 0;
        erase_count = 0;
        busy = 1'b0;
        write_enable = 1'b0;
        reset_armed = 1'b0;
        out_value = 4'b0000;
        out_enable = 4'b0000;
        rising_count = 0;
        command = 8'h00;
        ignore_rest = 1'b0;
        have_rise = 1'b0;
        have_fall = 1'b0;
        last_rise = 0;
        last_fall = 0;
        last_cs_rise = 0;
        sck_previous = sck;
        cs_previous = 1'b1;
        page_bytes = 0;
        operation = 8'h00;
        operation_address = 0;
    end

    // DATA PHASE LAYOUT
    // Clocks before the first output bit, and bits per clock in the output phase.
    function integer output_start;
        input [7:0] code;
        begin
            case (code)
                READ_STATUS, READ_ID: output_start = 8;
                READ: output_start = 32;
                FAST_READ, QUAD_OUTPUT_READ: output_start = 32 + DUMMY_CLOCKS;
                default: output_start = -1;
            endcase
        end
    endfunction

    function [7:0] output_byte;
        input integer index;
        begin
            case (command)
                READ_STATUS: output_byte = {6'b000000, write_enable, busy};
                READ_ID: output_byte = JEDEC_ID[8 * (2 - index % 3) +: 8];
                default: output_byte = memory[address + index[ADDRESS_BITS-1:0]];
            endcase
        end
    endfunction

    // PIN EVENTS
    always @(sck or cs_n) begin
        if (cs_n !== cs_previous) begin
            cs_previous = cs_n;
            if (cs_n === 1'b0)
                select;
            else
                deselect;
        end
        if (sck !== sck_previous) begin
            sck_previous = sck;
            if (cs_n === 1'b0) begin
                if (sck === 1'b1)
                    clock_rise;
                else if (sck === 1'b0)
                    clock_fall;
            end
        end
    end

    task select;
        begin
            if ($time - last_cs_rise < CS_HIGH_MIN_NS * 1000 && last_cs_rise != 0)
                flash_error("cs_n high for less than the minimum");
            rising_count = 0;
            command = 8'h00;
            shift_in = 32'h0;
            ignore_rest = 1'b0;
            have_rise = 1'b0;
            have_fall = 1'b0;
            page_bytes = 0;
            clear_page;
        end
    endtask

    task clear_page;
        integer i;
        begin
            for (i = 0; i < 256; i = i + 1)
                page_written[i] = 1'b0;
        end
    endtask

    task clock_rise;
        integer limit;
        begin
            // clocking
            limit = (command == READ && rising_count >= 32) ? READ_SCK_MIN_NS : SCK_MIN_NS;
            if (have_rise && $time - last_rise < limit * 1000)
                flash_error("SCK period below the limit");
            if (have_fall && $time - last_fall < SCK_PULSE_MIN_NS * 1000)
                flash_error("SCK low time below the limit");
            have_rise = 1'b1;
            last_rise = $time;

            // A driven line must read back what the flash drives. Two drivers show as X in a
            // four-state simulator only, so a two-state run never reports this.
            if (out_enable != 4'b0000 && (^out_value) !== 1'bx &&
                ((dq ^ out_value) & out_enable) !== 4'b0000)
                flash_error("dq driven by the host while the flash drives it");

            shift_in = {shift_in[30:0], dq[0]};
            rising_count = rising_count + 1;

            if (!ignore_rest) begin
                if (rising_count == 8)
                    take_command(shift_in[7:0]);
                else if (rising_count == 32 && command != READ_STATUS && command != READ_ID)
                    address = shift_in[23:0];
                else if (command == PAGE_PROGRAM && rising_count > 32 && rising_count % 8 == 0)
                    take_page_byte(shift_in[7:0]);
            end
        end
    endtask

    task take_command;
        input [7:0] code;
        begin
            command = code;
            if (busy && code != READ_STATUS) begin
                flash_error("command while busy");
                ignore_rest = 1'b1;
            end else if (output_start(code) < 0 && code != WRITE_ENABLE && code != WRITE_DISABLE &&
                         code != PAGE_PROGRAM && code != ERASE_4K && code != ERASE_64K &&
                         code != RESET_ENABLE && code != RESET) begin
                flash_error("unsupported command");
                ignore_rest = 1'b1;
            end
        end
    endtask

    task take_page_byte;
        input [7:0] value;
        reg [7:0] offset;
        begin
            offset = address[7:0] + page_bytes[7:0];
            page_data[offset] = value;
            page_written[offset] = 1'b1;
            page_bytes = page_bytes + 1;
        end
    endtask

    task clock_fall;
        integer start;
        integer position;
        reg [7:0] value;
        begin
            if (have_rise && $time - last_rise < SCK_PULSE_MIN_NS * 1000)
                flash_error("SCK high time below the limit");
            have_fall = 1'b1;
            last_fall = $time;

            start = output_start(command);
            if (!ignore_rest && rising_count >= 8 && start >= 0 && rising_count >= start) begin
                position = rising_count - start;
                if (command == QUAD_OUTPUT_READ) begin
                    value = output_byte(position / 2);
                    out_enable = 4'b1111;
                    out_value <= #(OUTPUT_HOLD_NS * 1000) 4'bxxxx;
                    out_value <= #(OUTPUT_VALID_NS * 1000) (position % 2 == 0) ? value[7:4] : value[3:0];
                end else begin
                    value = output_byte(position / 8);
                    out_enable = 4'b0010;
                    out_value <= #(OUTPUT_HOLD_NS * 1000) 4'bxxxx;
                    out_value <= #(OUTPUT_VALID_NS * 1000) {2'b00, value[7 - position % 8], 1'b0};
                end
            end
        end
    endtask

    // END OF COMMAND
    task deselect;
        begin
            last_cs_rise = $time;
            out_enable = 4'b0000;
            // A quad output byte takes two clocks, every other byte eight.
            if (command == QUAD_OUTPUT_READ && rising_count > output_start(command) ?
                (rising_count - output_start(command)) % 2 != 0 : rising_count % 8 != 0) begin
                flash_error("cs_n high inside a byte");
            end else if (!ignore_rest && rising_count >= 8) begin
                if (command != RESET)
                    reset_armed = 1'b0;
                case (command)
                    WRITE_ENABLE: if (rising_count == 8) write_enable = 1'b1;
                    WRITE_DISABLE: if (rising_count == 8) write_enable = 1'b0;
                    RESET_ENABLE: if (rising_count == 8) reset_armed = 1'b1;
                    RESET: if (rising_count == 8 && reset_armed) begin
                        write_enable = 1'b0;
                        reset_armed = 1'b0;
                    end
                    PAGE_PROGRAM: if (page_bytes > 0) start_operation(PAGE_PROGRAM);
                    ERASE_4K, ERASE_64K: if (rising_count == 32) start_operation(command);
                    default: ;
                endcase
            end
        end
    endtask

    task start_operation;
        input [7:0] code;
        integer i;
        begin
            for (i = 0; i < 256; i = i + 1) begin
                operation_data[i] = page_data[i];
                operation_written[i] = page_written[i];
            end
            if (!write_enable) begin
                ignored_count = ignored_count + 1;
                $display("[%0t] FLASH NOTE command %02h at %06h ignored without WEL", $time, code,
                         address);
            end else begin
                operation = code;
                operation_address = address;
                busy = 1'b1;
                -> operation_start;
            end
        end
    endtask

    // PROGRAM AND ERASE
    // The array changes at the end of the busy time, so a read during busy (already an error)
    // would see the old contents.
    always @(operation_start) begin
        case (operation)
            PAGE_PROGRAM: begin
                #(PAGE_PROGRAM_NS * 64'd1000);
                apply_page;
                program_count = program_count + 1;
            end
            ERASE_4K: begin
                #(ERASE_4K_NS * 64'd1000);
                apply_erase(4096);
                erase_count = erase_count + 1;
            end
            default: begin
                #(ERASE_64K_NS * 64'd1000);
                apply_erase(65536);
                erase_count = erase_count + 1;
            end
        endcase
        busy = 1'b0;
        write_enable = 1'b0;
    end

    task apply_page;
        integer i;
        reg [ADDRESS_BITS-1:0] location;
        begin
            for (i = 0; i < 256; i = i + 1) begin
                location = {operation_address[ADDRESS_BITS-1:8], i[7:0]};
                if (operation_written[i])
                    memory[location] = memory[location] & operation_data[i];
            end
        end
    endtask

    task apply_erase;
        input integer length;
        integer i;
        reg [ADDRESS_BITS-1:0] location;
        begin
            for (i = 0; i < length; i = i + 1) begin
                location = (operation_address & ~(length[ADDRESS_BITS-1:0] - 1'b1)) | i[ADDRESS_BITS-1:0];
                memory[location] = 8'hFF;
            end
        end
    endtask

endmodule

`default_nettype wire
