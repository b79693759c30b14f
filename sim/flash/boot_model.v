// Behavioural model of the ECP5 configuration engine booting from the SPI flash, simulation only.
`timescale 1ps/1ps
`default_nettype none

/* verilator lint_off BLKSEQ */

// The clock delays come from half_ps, which a control word changes and which is never zero.
/* verilator lint_off ZERODLY */

// The engine reads from PRIMARY_ADDRESS and looks for the preamble FF FF BD B3 within
// SEARCH_BYTES, or within its page at JUMP_ADDRESS. Two kinds of stream follow it:
//
// - A bitstream as ecppack and ecpmulti write it. Four dummy bytes follow the preamble, then the
//   commands. The engine checks the device ID, the CRC-16 of every frame and of the other
//   checked commands, the frame count and frame size, and ends at the DONE command. SPI_MODE
//   restarts the read with the faster command, the control word sets MCLK, and a JUMP command
//   restarts the read at its address. The USERCODE is reported as the image's id.
// - A test image, where the preamble is followed by a 32-bit body length (most significant byte
//   first), the body, and the Ethernet CRC-32 of the length and body bytes, least significant
//   byte first. The first body word is reported as the image's id.
//
// When the primary fails the engine runs the stream in the last page (JUMP_ADDRESS), which holds
// a jump bitstream written at manufacture. A last page without a preamble stands for that table
// naming FALLBACK_ADDRESS, unless JUMP_REQUIRED is set.
module boot_model #(
    parameter [23:0] PRIMARY_ADDRESS = 24'h000000,
    parameter [23:0] FALLBACK_ADDRESS = 24'h800000,
    parameter [23:0] JUMP_ADDRESS = 24'hFFFF00,
    parameter integer MAX_IMAGE_BYTES = 8 * 1024 * 1024 - 12,
    parameter integer SCK_PERIOD_NS = 16,       // MCLK until a control word sets it
    parameter [7:0] READ_COMMAND = 8'h0B,       // 03h or 0Bh, one data line
    parameter integer DUMMY_CLOCKS = 8,         // 0Bh and 6Bh
    parameter integer SEARCH_BYTES = 4,         // read for a preamble before the engine gives up
    parameter integer SAMPLE_LEAD_PS = 0,       // input setup plus the board's round trip
    parameter [31:0] IDCODE = 32'h41113043,     // LFE5U-85F
    parameter integer FRAMES = 13294,
    parameter integer FRAME_BYTES = 142,
    parameter JUMP_REQUIRED = 0,
    parameter integer CAPTURE_BYTES = 0         // bytes of the last stream kept for the testbench
) (
    input  wire        programn,                // low pulse starts a configuration
    output reg         configuring,             // the engine owns the flash pins, the design is held
    output reg  [1:0]  loaded_image,            // 0 none, 1 primary, 2 fallback
    output reg  [31:0] loaded_id,               // USERCODE, or first body word of a test image
    output reg  [23:0] loaded_address,
    output reg         sck,
    output reg         cs_n,
    output reg         si,                      // to flash dq[0]
    output reg         si_enable,               // dq[0] is released in quad reads
    input  wire        so,                      // from flash dq[1]
    input  wire [3:0]  dq_in                    // all four lines, for quad reads
);

    integer boot_count /*verilator public*/;    // configurations finished
    integer primary_failures /*verilator public*/;
    integer stream_bytes /*verilator public*/;  // bytes read after the preamble, last image
    reg [31:0] loaded_control /*verilator public*/;
    reg [7:0]  loaded_read /*verilator public*/;    // read command in use at DONE
    integer    loaded_period_ps /*verilator public*/;
    reg [8*48-1:0] failure /*verilator public*/;
    reg [8*48-1:0] primary_failure /*verilator public*/;

    // Every byte read from the start address of the last stream, the one that loaded or failed,
    // so a testbench can tell which bitstream the engine took by its bytes.
    localparam integer CAPTURE_DEPTH = CAPTURE_BYTES > 0 ? CAPTURE_BYTES : 1;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [7:0] captured [0:CAPTURE_DEPTH-1];
    /* verilator lint_on UNUSEDSIGNAL */
    integer captured_bytes /*verilator public*/;

    reg [31:0] crc;
    reg [15:0] crc16;
    event request;

    integer half_ps;
    reg [7:0] read_command;
    reg [23:0] read_address;                    // flash address of the next byte

    initial begin
        configuring = 1'b0;
        loaded_image = 2'd0;
        loaded_id = 32'h0;
        loaded_address = 24'h0;
        sck = 1'b0;
        cs_n = 1'b1;
        si = 1'b0;
        si_enable = 1'b1;
        boot_count = 0;
        primary_failures = 0;
        stream_bytes = 0;
        captured_bytes = 0;
        loaded_control = 32'h0;
        loaded_read = 8'h0;
        loaded_period_ps = 0;
        failure = "";
        primary_failure = "";
        half_ps = SCK_PERIOD_NS * 500;
        read_command = READ_COMMAND;
        read_address = 24'h0;
    end

    // TRIGGERS
    // The engine acts on the falling edge of PROGRAMN and ignores the pin while it configures,
    // because the design that drives the pin is held meanwhile.
    always @(negedge programn)
        if (!configuring)
            -> request;

    task power_cycle;
        begin
            -> request;
        end
    endtask

    // SPI MASTER
    task send_byte;
        input [7:0] value;
        integer i;
        begin
            for (i = 7; i >= 0; i = i - 1) begin
                si = value[i];
                #(half_ps);
                sck = 1'b1;
                #(half_ps);
                sck = 1'b0;
            end
        end
    endtask

    // Data is taken SAMPLE_LEAD_PS before the rising edge, which stands for the input setup
    // time and the board delay of clock and data. A zero lead is skipped rather than waited,
    // because a #0 here lost the following clock edges in Verilator 5.046.
    task receive_byte;
        output [7:0] value;
        integer i;
        begin
            if (read_command == 8'h6B) begin
                #(half_ps - SAMPLE_LEAD_PS);
                value[7:4] = dq_in;
                if (SAMPLE_LEAD_PS > 0) #(SAMPLE_LEAD_PS);
                sck = 1'b1;
                #(half_ps);
                sck = 1'b0;
                #(half_ps - SAMPLE_LEAD_PS);
                value[3:0] = dq_in;
                if (SAMPLE_LEAD_PS > 0) #(SAMPLE_LEAD_PS);
                sck = 1'b1;
                #(half_ps);
                sck = 1'b0;
            end else
                for (i = 7; i >= 0; i = i - 1) begin
                    #(half_ps - SAMPLE_LEAD_PS);
                    value[i] = so;
                    if (SAMPLE_LEAD_PS > 0) #(SAMPLE_LEAD_PS);
                    sck = 1'b1;
                    #(half_ps);
                    sck = 1'b0;
                end
            if (captured_bytes < CAPTURE_BYTES)
                captured[captured_bytes] = value;
            captured_bytes = captured_bytes + 1;
            read_address = read_address + 24'd1;
        end
    endtask

    task start_read;
        input [23:0] address;
        integer i;
        begin
            read_address = address;
            si_enable = 1'b1;
            cs_n = 1'b0;
            send_byte(read_command);
            send_byte(address[23:16]);
            send_byte(address[15:8]);
            send_byte(address[7:0]);
            if (read_command != 8'h03)
                for (i = 0; i < DUMMY_CLOCKS; i = i + 1) begin
                    #(half_ps);
                    sck = 1'b1;
                    #(half_ps);
                    sck = 1'b0;
                end
            if (read_command == 8'h6B)
                si_enable = 1'b0;
        end
    endtask

    task end_read;
        begin
            #(half_ps);
            cs_n = 1'b1;
            si_enable = 1'b1;
            #(4 * half_ps);
        end
    endtask

    // CHECKSUMS
    task crc_byte;
        input [7:0] value;
        integer i;
        begin
            crc = crc ^ {24'h0, value};
            for (i = 0; i < 8; i = i + 1)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
    endtask

    // CRC-16 with polynomial 8005h, bits shifted in most significant first. The check value is
    // the register after sixteen more zero bits.
    task crc16_byte;
        input [7:0] value;
        integer i;
        reg top;
        begin
            for (i = 7; i >= 0; i = i - 1) begin
                top = crc16[15];
                crc16 = {crc16[14:0], value[i]};
                if (top)
                    crc16 = crc16 ^ 16'h8005;
            end
        end
    endtask

    function [15:0] crc16_final;
        input [15:0] state;
        integer i;
        reg [15:0] value;
        begin
            value = state;
            for (i = 0; i < 16; i = i + 1)
                value = value[15] ? {value[14:0], 1'b0} ^ 16'h8005 : {value[14:0], 1'b0};
            crc16_final = value;
        end
    endfunction

    // STREAM READER
    // Every byte after the preamble goes into the CRC-16 except dummy bytes read in place of a
    // command.
    task next;
        output [7:0] value;
        begin
            receive_byte(value);
            crc16_byte(value);
            stream_bytes = stream_bytes + 1;
        end
    endtask

    /* verilator lint_off UNUSEDSIGNAL */
    task skip;
        input integer count;
        integer i;
        reg [7:0] value;
        begin
            for (i = 0; i < count; i = i + 1)
                next(value);
        end
    endtask
    /* verilator lint_on UNUSEDSIGNAL */

    task next_word;
        output [31:0] word;
        reg [7:0] byte_value;
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1) begin
                next(byte_value);
                word = {word[23:0], byte_value};
            end
        end
    endtask

    task check_crc16;
        output good;
        reg [15:0] expected;
        reg [7:0] high;
        reg [7:0] low;
        begin
            expected = crc16_final(crc16);
            next(high);
            next(low);
            good = {high, low} === expected;
            crc16 = 16'h0;
        end
    endtask

    task fail;
        input [8*48-1:0] reason;
        begin
            failure = reason;
        end
    endtask

    // MCLK from the low byte of the control word
    task set_clock;
        input [7:0] code;
        output good;
        begin
            good = 1'b1;
            case (code)
                8'h00: half_ps = 208_333;       // 2.4 MHz
                8'h01: half_ps = 104_167;       // 4.8 MHz
                8'h20: half_ps = 51_546;        // 9.7 MHz
                8'h30: half_ps = 25_773;        // 19.4 MHz
                8'h38: half_ps = 12_887;        // 38.8 MHz
                8'h3B: half_ps = 8_065;         // 62.0 MHz
                default: good = 1'b0;
            endcase
        end
    endtask

    // PREAMBLE SEARCH
    task find_preamble;
        input integer limit;
        output found;
        reg [31:0] window;
        reg [7:0] value;
        integer count;
        begin
            found = 1'b0;
            window = 32'h0;
            count = 0;
            while (!found && count < limit) begin
                receive_byte(value);
                window = {window[23:0], value};
                count = count + 1;
                found = window === 32'hFFFF_BDB3;
            end
        end
    endtask

    // TEST IMAGE
    task run_test_image;
        input [31:0] length;
        output good;
        output [31:0] first_word;
        reg [31:0] stored;
        reg [7:0] value;
        integer i;
        begin
            good = 1'b0;
            first_word = 32'h0;
            crc = 32'hFFFF_FFFF;
            for (i = 0; i < 4; i = i + 1)
                crc_byte(length[31 - 8 * i -: 8]);
            if (length > MAX_IMAGE_BYTES)
                fail("test image length above the limit");
            else begin
                for (i = 0; i < length; i = i + 1) begin
                    receive_byte(value);
                    crc_byte(value);
                    if (i < 4)
                        first_word = {first_word[23:0], value};
                end
                for (i = 0; i < 4; i = i + 1) begin
                    receive_byte(value);
                    stored = {value, stored[31:8]};
                end
                good = (~crc == stored);
                if (!good)
                    fail("test image CRC-32");
            end
        end
    endtask

    // BITSTREAM
    // Runs commands until DONE, a failure, or a jump. A jump returns its address in target.
    task run_commands;
        output good;
        output jumped;
        output [23:0] target;
        output [31:0] usercode;
        reg [7:0] command;
        reg [7:0] value;
        reg [7:0] parameters [0:2];
        reg [31:0] word;
        reg crc_good;
        reg clock_good;
        reg done;
        reg frames_seen;
        integer frames;
        integer count;
        integer i;
        integer j;
        begin
            good = 1'b0;
            jumped = 1'b0;
            target = 24'h0;
            usercode = 32'h0;
            done = 1'b0;
            frames_seen = 1'b0;
            crc16 = 16'h0;
            while (!done) begin
                receive_byte(command);
                if (command !== 8'hFF) begin
                    crc16_byte(command);
                    stream_bytes = stream_bytes + 1;
                end else
                    stream_bytes = stream_bytes + 1;
                if (stream_bytes > MAX_IMAGE_BYTES) begin
                    fail("no DONE within the image limit");
                    done = 1'b1;
                end else
                    case (command)
                        8'hFF: ;

                        // SPI_MODE: the rest is read with the command it names
                        8'h79: begin
                            next(value);
                            skip(2);
                            case (value)
                                8'h49: read_command = 8'h0B;
                                8'h59: read_command = 8'h6B;
                                default: begin
                                    fail("SPI mode not modelled");
                                    done = 1'b1;
                                end
                            endcase
                            if (!done) begin
                                end_read;
                                start_read(read_address);
                            end
                        end

                        8'h3B: begin                    // LSC_RESET_CRC
                            skip(3);
                            crc16 = 16'h0;
                        end

                        8'hE2: begin                    // VERIFY_ID
                            skip(3);
                            next_word(word);
                            if (word !== IDCODE) begin
                                fail("device ID");
                                done = 1'b1;
                            end
                        end

                        8'h22: begin                    // LSC_PROG_CNTRL0
                            skip(3);
                            next_word(word);
                            loaded_control = word;
                            set_clock(word[7:0], clock_good);
                            if (!clock_good) begin
                                fail("MCLK code");
                                done = 1'b1;
                            end
                        end

                        8'h46: skip(3);                 // LSC_INIT_ADDRESS

                        // LSC_PROG_INCR_RTI: frames, each with its CRC-16 and dummy bytes
                        8'h82: begin
                            for (i = 0; i < 3; i = i + 1)
                                next(parameters[i]);
                            frames = {16'h0, parameters[1], parameters[2]};
                            if (frames != FRAMES || parameters[0] !== 8'h91) begin
                                fail("frame count or frame settings");
                                done = 1'b1;
                            end
                            for (i = 0; i < frames && !done; i = i + 1) begin
                                skip(FRAME_BYTES);
                                check_crc16(crc_good);
                                skip({28'h0, parameters[0][3:0]});
                                if (!crc_good) begin
                                    fail("frame CRC-16");
                                    done = 1'b1;
                                end
                            end
                            frames_seen = 1'b1;
                        end

                        8'hC2: begin                    // ISC_PROGRAM_USERCODE
                            next(value);
                            skip(2);
                            next_word(usercode);
                            if (value[7]) begin
                                check_crc16(crc_good);
                                if (!crc_good) begin
                                    fail("USERCODE CRC-16");
                                    done = 1'b1;
                                end
                            end
                        end

                        8'hF6: begin                    // LSC_EBR_ADDRESS
                            skip(3);
                            next_word(word);
                        end

                        8'hB2: begin                    // LSC_EBR_WRITE, 72-bit frames
                            next(value);
                            next(parameters[1]);
                            next(parameters[2]);
                            count = {16'h0, parameters[1], parameters[2]};
                            for (j = 0; j < count; j = j + 1)
                                skip(9);
                            if (value[7]) begin
                                check_crc16(crc_good);
                                if (!crc_good) begin
                                    fail("EBR CRC-16");
                                    done = 1'b1;
                                end
                            end
                        end

                        8'h5E: begin                    // ISC_PROGRAM_DONE
                            next(value);
                            skip(2);
                            crc_good = 1'b1;
                            if (value[7])
                                check_crc16(crc_good);
                            if (!frames_seen)
                                fail("DONE before the frames");
                            else if (!crc_good)
                                fail("DONE CRC-16");
                            good = frames_seen && crc_good;
                            done = 1'b1;
                        end

                        // JUMP: read command, then a 24-bit address
                        8'h7E: begin
                            skip(3);
                            next(value);
                            next_word(word);
                            read_command = value;
                            target = word[31:8];
                            jumped = 1'b1;
                            done = 1'b1;
                        end

                        default: begin
                            fail("command not modelled");
                            $display("[%0t] BOOT command %02h at %06h not modelled", $time, command,
                                     read_address - 24'd1);
                            done = 1'b1;
                        end
                    endcase
            end
        end
    endtask

    // ONE STREAM
    // Follows jumps, so the stream at JUMP_ADDRESS ends in the image it names.
    task run_stream;
        input [23:0] address;
        output good;
        output [31:0] id;
        output [23:0] image_address;
        output found_any;
        reg found;
        reg jumped;
        reg [23:0] target;
        reg [31:0] length;
        reg [7:0] value;
        integer hops;
        integer i;
        begin
            good = 1'b0;
            id = 32'h0;
            found_any = 1'b0;
            image_address = address;
            hops = 0;
            jumped = 1'b1;
            target = address;
            while (jumped && hops < 4) begin
                jumped = 1'b0;
                image_address = target;
                stream_bytes = 0;
                captured_bytes = 0;
                start_read(target);
                find_preamble(hops == 0 && address == JUMP_ADDRESS ? 256 : SEARCH_BYTES, found);
                if (!found)
                    fail("no preamble");
                else begin
                    found_any = 1'b1;
                    for (i = 0; i < 4; i = i + 1) begin
                        receive_byte(value);
                        length = {length[23:0], value};
                    end
                    if (length === 32'hFFFF_FFFF)
                        run_commands(good, jumped, target, id);
                    else
                        run_test_image(length, good, id);
                end
                end_read;
                hops = hops + 1;
            end
            if (jumped) begin
                good = 1'b0;
                fail("jumps without an image");
            end
        end
    endtask

    // CONFIGURATION
    reg primary_good;
    reg fallback_good;
    reg jump_found;
    reg [31:0] word;
    reg [23:0] image_address;

    task start_values;
        begin
            half_ps = SCK_PERIOD_NS * 500;
            read_command = READ_COMMAND;
            failure = "";
            loaded_control = 32'h0;
        end
    endtask

    task report_loaded;
        input [1:0] image;
        input [31:0] id;
        input [23:0] address;
        begin
            loaded_image = image;
            loaded_id = id;
            loaded_address = address;
            loaded_read = read_command;
            loaded_period_ps = 2 * half_ps;
        end
    endtask

    always @(request) begin
        configuring = 1'b1;
        loaded_image = 2'd0;
        loaded_id = 32'h0;
        loaded_address = 24'h0;
        #(4 * SCK_PERIOD_NS * 500);
        start_values;
        run_stream(PRIMARY_ADDRESS, primary_good, word, image_address, jump_found);
        if (primary_good)
            report_loaded(2'd1, word, image_address);
        else begin
            $display("[%0t] BOOT primary at %06h failed: %0s", $time, PRIMARY_ADDRESS, failure);
            primary_failures = primary_failures + 1;
            primary_failure = failure;
            start_values;
            run_stream(JUMP_ADDRESS, fallback_good, word, image_address, jump_found);
            if (!jump_found && !JUMP_REQUIRED) begin
                start_values;
                run_stream(FALLBACK_ADDRESS, fallback_good, word, image_address, jump_found);
            end
            if (fallback_good)
                report_loaded(2'd2, word, image_address);
            else
                $display("[%0t] BOOT fallback failed: %0s", $time, failure);
        end
        boot_count = boot_count + 1;
        $display("[%0t] BOOT %0s image at %06h, id %08h", $time,
                 loaded_image == 2'd1 ? "primary" : loaded_image == 2'd2 ? "fallback" : "no",
                 loaded_address, loaded_id);
        configuring = 1'b0;
    end

endmodule

`default_nettype wire
