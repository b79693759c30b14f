// Testbench for the flash and boot models, driven by a bit-level SPI host.
`timescale 1ps/1ps
`default_nettype none

module tb_flashmodel;

    // NAMED CHECKS
    localparam MAX_CHECKS = 40;
    integer check_runs [0:MAX_CHECKS-1];
    integer check_errors [0:MAX_CHECKS-1];
    string check_names [0:MAX_CHECKS-1];
    integer check_total = 0;

    function automatic integer check_add(input string name);
        check_names[check_total] = name;
        check_runs[check_total] = 0;
        check_errors[check_total] = 0;
        check_total = check_total + 1;
        return check_total - 1;
    endfunction

    task automatic check(input integer id, input bit ok, input string text);
        check_runs[id] = check_runs[id] + 1;
        if (!ok) begin
            check_errors[id] = check_errors[id] + 1;
            if (check_errors[id] <= 5)
                $display("[%0t] FAIL %s: %s", $time, check_names[id], text);
        end
    endtask

    // A check that never ran counts as failed.
    task automatic report;
        integer passed, failed, i;
        passed = 0;
        failed = 0;
        for (i = 0; i < check_total; i = i + 1)
            if (check_runs[i] == 0 || check_errors[i] != 0) begin
                failed = failed + 1;
                $display("FAIL %s: %0d errors in %0d checks", check_names[i], check_errors[i],
                         check_runs[i]);
            end else begin
                passed = passed + 1;
                $display("pass %s: %0d checks", check_names[i], check_runs[i]);
            end
        $display("%0d passed, %0d failed", passed, failed);
    endtask

    // FLASH AND BOOT ENGINE
    localparam [23:0] ID = 24'h5A4018;
    localparam integer PROGRAM_NS = 7000;
    localparam integer ERASE_4K_NS = 450000;
    localparam integer ERASE_64K_NS = 1500000;
    localparam [23:0] PRIMARY = 24'h000000;
    localparam [23:0] FALLBACK = 24'h800000;
    localparam [23:0] JUMP = 24'hFFFF00;

    reg        host_sck = 1'b0;
    reg        host_cs_n = 1'b1;
    reg  [3:0] host_out = 4'b0000;
    reg  [3:0] host_drive = 4'b0000;
    reg        programn = 1'b1;

    wire       configuring;
    wire [1:0] loaded_image;
    wire [31:0] loaded_id;
    wire [23:0] loaded_address;
    wire       boot_sck, boot_cs_n, boot_si, boot_si_enable;

    wire       sck = configuring ? boot_sck : host_sck;
    wire       cs_n = configuring ? boot_cs_n : host_cs_n;
    wire [3:0] dq;

    assign dq[0] = configuring ? (boot_si_enable ? boot_si : 1'bz) : host_drive[0] ? host_out[0] : 1'bz;
    assign dq[1] = !configuring && host_drive[1] ? host_out[1] : 1'bz;
    assign dq[2] = !configuring && host_drive[2] ? host_out[2] : 1'bz;
    assign dq[3] = !configuring && host_drive[3] ? host_out[3] : 1'bz;

    qspi_flash #(.JEDEC_ID(ID), .PAGE_PROGRAM_NS(PROGRAM_NS), .ERASE_4K_NS(ERASE_4K_NS),
                 .ERASE_64K_NS(ERASE_64K_NS)) flash (.sck(sck), .cs_n(cs_n), .dq(dq));

    // Bitstreams written here have two frames of four bytes.
    boot_model #(.PRIMARY_ADDRESS(PRIMARY), .FALLBACK_ADDRESS(FALLBACK), .MAX_IMAGE_BYTES(65536),
                 .SEARCH_BYTES(1024), .FRAMES(2), .FRAME_BYTES(4))
        boot (.programn(programn), .configuring(configuring), .loaded_image(loaded_image),
              .loaded_id(loaded_id), .loaded_address(loaded_address), .sck(boot_sck),
              .cs_n(boot_cs_n), .si(boot_si), .si_enable(boot_si_enable), .so(dq[1]), .dq_in(dq));

    // SPI HOST
    integer half_ns = 8;                        // 62.5 MHz
    reg [7:0] buffer [0:1023];

    task select;
        host_cs_n = 1'b0;
        #(half_ns * 1000);
    endtask

    task deselect;
        #(half_ns * 1000);
        host_cs_n = 1'b1;
        host_drive = 4'b0000;
        #(40 * 1000);
    endtask

    task clock;
        #(half_ns * 1000);
        host_sck = 1'b1;
        #(half_ns * 1000);
        host_sck = 1'b0;
    endtask

    task send(input [7:0] value);
        integer i;
        host_drive = 4'b0001;
        for (i = 7; i >= 0; i = i - 1) begin
            host_out[0] = value[i];
            clock;
        end
    endtask

    task send_address(input [23:0] address);
        send(address[23:16]);
        send(address[15:8]);
        send(address[7:0]);
    endtask

    task receive(output [7:0] value);
        integer i;
        host_drive = 4'b0000;
        for (i = 7; i >= 0; i = i - 1) begin
            #(half_ns * 1000);
            host_sck = 1'b1;
            value[i] = dq[1];
            #(half_ns * 1000);
            host_sck = 1'b0;
        end
    endtask

    task receive_quad(output [7:0] value);
        host_drive = 4'b0000;
        #(half_ns * 1000);
        host_sck = 1'b1;
        value[7:4] = dq;
        #(half_ns * 1000);
        host_sck = 1'b0;
        #(half_ns * 1000);
        host_sck = 1'b1;
        value[3:0] = dq;
        #(half_ns * 1000);
        host_sck = 1'b0;
    endtask

    task command(input [7:0] code);
        select;
        send(code);
        deselect;
    endtask

    task read_status(output [7:0] status);
        select;
        send(8'h05);
        receive(status);
        deselect;
    endtask

    // Polls until WIP falls and returns the time it was first seen low.
    task wait_ready(output time ready_at);
        reg [7:0] status;
        status = 8'h01;
        while (status[0])
            read_status(status);
        ready_at = $time;
    endtask

    task read_bytes(input [7:0] code, input [23:0] address, input integer count);
        integer i;
        select;
        send(code);
        send_address(address);
        if (code != 8'h03)
            for (i = 0; i < 8; i = i + 1)
                clock;
        for (i = 0; i < count; i = i + 1)
            if (code == 8'h6B)
                receive_quad(buffer[i]);
            else
                receive(buffer[i]);
        deselect;
    endtask

    // EXPECTED CONTENTS
    reg [7:0] expected [0:4095];

    function automatic [7:0] pattern(input integer address);
        pattern = address[7:0] ^ address[15:8] ^ 8'h3C;
    endfunction

    // TEST IMAGES
    reg [31:0] crc;

    task crc_byte(input [7:0] value);
        integer i;
        crc = crc ^ {24'h0, value};
        for (i = 0; i < 8; i = i + 1)
            crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    endtask

    task put(input integer address, input [7:0] value);
        flash.memory[address] = value;
    endtask

    task write_image(input integer address, input [31:0] image_id, input integer length);
        integer i;
        reg [7:0] value;
        put(address, 8'hFF);
        put(address + 1, 8'hFF);
        put(address + 2, 8'hBD);
        put(address + 3, 8'hB3);
        crc = 32'hFFFF_FFFF;
        for (i = 0; i < 4; i = i + 1) begin
            value = length >> (24 - 8 * i);
            put(address + 4 + i, value);
            crc_byte(value);
        end
        for (i = 0; i < length; i = i + 1) begin
            value = i < 4 ? image_id >> (24 - 8 * i) : pattern(i * 7);
            put(address + 8 + i, value);
            crc_byte(value);
        end
        crc = ~crc;
        for (i = 0; i < 4; i = i + 1)
            put(address + 8 + length + i, crc >> (8 * i));
    endtask

    // BITSTREAMS
    // The command sequence of ecppack with two frames: SPI mode, CRC reset, device ID, control
    // word, frames with their CRC-16 and a dummy byte, USERCODE with its CRC-16, and DONE.
    reg [15:0] crc16;
    integer put_at;

    task put_next(input [7:0] value, input bit counted);
        integer i;
        reg top;
        put(put_at, value);
        put_at = put_at + 1;
        if (counted)
            for (i = 7; i >= 0; i = i - 1) begin
                top = crc16[15];
                crc16 = {crc16[14:0], value[i]};
                if (top)
                    crc16 = crc16 ^ 16'h8005;
            end
    endtask

    task put_word(input [31:0] value);
        integer i;
        for (i = 3; i >= 0; i = i - 1)
            put_next(value[8 * i +: 8], 1);
    endtask

    task put_crc16(input bit good);
        integer i;
        reg [15:0] value;
        value = crc16;
        for (i = 0; i < 16; i = i + 1)
            value = value[15] ? {value[14:0], 1'b0} ^ 16'h8005 : {value[14:0], 1'b0};
        if (!good)
            value = value ^ 16'h0100;
        put_next(value[15:8], 1);
        put_next(value[7:0], 1);
        crc16 = 16'h0;
    endtask

    task write_bitstream(input integer address, input [31:0] idcode, input [31:0] usercode,
                         input bit frame_crc_good);
        integer i, frame;
        put_at = address;
        for (i = 0; i < 16; i = i + 1)
            put_next(8'hFF, 0);
        put_word(32'hFFFF_BDB3);
        put_word(32'hFFFF_FFFF);
        put_word(32'h7959_0000);
        put_word(32'h3B00_0000);
        crc16 = 16'h0;
        put_word(32'hE200_0000);
        put_word(idcode);
        put_word(32'h2200_0000);
        put_word(32'h4010_003B);
        put_word(32'h4600_0000);
        put_word(32'h8291_0002);
        for (frame = 0; frame < 2; frame = frame + 1) begin
            put_word(32'h1234_5600 + frame);
            put_crc16(frame_crc_good || frame == 0);
            put_next(8'hFF, 1);
        end
        for (i = 0; i < 12; i = i + 1)
            put_next(8'hFF, 0);
        put_word(32'hC280_0000);
        put_word(usercode);
        put_crc16(1);
        put_word(32'h5E00_0000);
        put_word(32'hFFFF_FFFF);
    endtask

    // The jump bitstream as ecpmulti writes it: dummy bytes, preamble, a zero control word, and
    // JUMP with the read command 03h and the address.
    task write_jump(input [23:0] target);
        integer i;
        reg [7:0] jump [0:57];
        for (i = 0; i < 58; i = i + 1)
            jump[i] = 8'hFF;
        jump[18] = 8'hBD;
        jump[19] = 8'hB3;
        for (i = 24; i < 39; i = i + 1)
            jump[i] = 8'h00;
        jump[24] = 8'h22;
        jump[32] = 8'h7E;
        jump[36] = 8'h03;
        jump[37] = target[23:16];
        jump[38] = target[15:8];
        jump[39] = target[7:0];
        for (i = 0; i < 58; i = i + 1)
            put(JUMP + i, jump[i]);
    endtask

    task boot_and_wait(input bit by_pin);
        if (by_pin) begin
            programn = 1'b0;
            #(100 * 1000);
            programn = 1'b1;
        end else begin
            boot.power_cycle;
        end
        #(1000);
        wait (!configuring);
        #(100 * 1000);
    endtask

    // SCENARIOS
    integer c_id, c_read, c_fast, c_quad, c_wel, c_program, c_and, c_wrap, c_program_time;
    integer c_erase64, c_erase4, c_erase_time, c_no_wel, c_busy, c_clocking, c_read_clocking;
    integer c_pulse, c_mid_byte, c_cs_high, c_unsupported, c_contention, c_quiet;
    integer c_boot_primary, c_boot_crc, c_boot_erased, c_boot_none, c_boot_pin, c_boot_clean;
    integer c_boot_jump, c_bit_good, c_bit_id, c_bit_crc;

    initial begin
        c_id = check_add("9Fh returns the ID, repeating");
        c_read = check_add("03h reads the array");
        c_fast = check_add("0Bh reads after 8 dummy clocks");
        c_quad = check_add("6Bh reads four bits a clock");
        c_wel = check_add("06h sets and 04h clears WEL");
        c_program = check_add("02h programs the bytes sent");
        c_and = check_add("program clears bits only");
        c_wrap = check_add("program wraps inside its page");
        c_program_time = check_add("program busy for its time, then WEL clear");
        c_erase64 = check_add("D8h erases its 64 KB sector only");
        c_erase4 = check_add("20h erases its 4 KB sector only");
        c_erase_time = check_add("erase busy for its time");
        c_no_wel = check_add("program and erase ignored without WEL");
        c_busy = check_add("command during busy is an error");
        c_clocking = check_add("SCK above the limit is an error");
        c_read_clocking = check_add("03h data phase above 50 MHz is an error");
        c_pulse = check_add("short SCK pulse is an error");
        c_mid_byte = check_add("cs_n high inside a byte is an error and cancels");
        c_cs_high = check_add("short cs_n high time is an error");
        c_unsupported = check_add("unsupported command is an error");
        c_contention = check_add("host driving dq while the flash drives is an error");
        c_quiet = check_add("legal sequences raise no error");
        c_boot_primary = check_add("good primary loads");
        c_boot_crc = check_add("primary with a bad CRC loads the fallback");
        c_boot_erased = check_add("erased primary loads the fallback");
        c_boot_none = check_add("no good image loads nothing");
        c_boot_pin = check_add("PROGRAMN low starts a configuration");
        c_boot_clean = check_add("boot reads raise no flash error");
        c_boot_jump = check_add("jump bitstream in the last page names the fallback");
        c_bit_good = check_add("bitstream loads in quad mode at its MCLK, USERCODE reported");
        c_bit_id = check_add("bitstream for another device fails");
        c_bit_crc = check_add("bitstream with a bad frame CRC-16 fails");
    end

    integer errors_before;
    integer i;
    integer boots;
    time started, ready_at;
    reg [7:0] status;
    bit ok;

    // Runs a step that must raise exactly the given number of FLASH ERROR lines.
    task automatic expect_errors(input integer id, input integer count, input string what);
        check(id, flash.error_count - errors_before == count,
              $sformatf("%s: %0d flash errors, expected %0d", what, flash.error_count - errors_before,
                        count));
        errors_before = flash.error_count;
    endtask

    initial begin
        #(1000 * 1000);
        errors_before = 0;

        // READS
        for (i = 0; i < 4096; i = i + 1) begin
            expected[i] = pattern(i);
            put(24'h123000 + i, expected[i]);
        end

        select;
        send(8'h9F);
        for (i = 0; i < 6; i = i + 1)
            receive(buffer[i]);
        deselect;
        check(c_id, {buffer[0], buffer[1], buffer[2]} == ID && {buffer[3], buffer[4], buffer[5]} == ID,
              $sformatf("ID %02h%02h%02h then %02h%02h%02h", buffer[0], buffer[1], buffer[2],
                        buffer[3], buffer[4], buffer[5]));

        half_ns = 12;
        read_bytes(8'h03, 24'h123005, 300);
        half_ns = 8;
        ok = 1;
        for (i = 0; i < 300; i = i + 1)
            ok &= buffer[i] == expected[5 + i];
        check(c_read, ok, $sformatf("first bytes %02h %02h, expected %02h %02h", buffer[0], buffer[1],
                                    expected[5], expected[6]));

        read_bytes(8'h0B, 24'h1230F0, 64);
        ok = 1;
        for (i = 0; i < 64; i = i + 1)
            ok &= buffer[i] == expected[16'h0F0 + i];
        check(c_fast, ok, $sformatf("first byte %02h, expected %02h", buffer[0], expected[16'h0F0]));

        read_bytes(8'h6B, 24'h123201, 260);
        ok = 1;
        for (i = 0; i < 260; i = i + 1)
            ok &= buffer[i] == expected[16'h201 + i];
        check(c_quad, ok, $sformatf("first byte %02h, expected %02h", buffer[0], expected[16'h201]));
        expect_errors(c_quiet, 0, "reads");

        // WRITE ENABLE
        command(8'h06);
        read_status(status);
        check(c_wel, status == 8'h02, $sformatf("status %02h after 06h", status));
        command(8'h04);
        read_status(status);
        check(c_wel, status == 8'h00, $sformatf("status %02h after 04h", status));

        // PAGE PROGRAM
        // Offsets 250 to 259 of the page at 12_3400 wrap to 0 to 3, and the next page is untouched.
        command(8'h06);
        select;
        send(8'h02);
        send_address(24'h1234FA);
        for (i = 0; i < 10; i = i + 1)
            send(8'hA5 ^ i[7:0]);
        deselect;
        started = $time;
        read_status(status);
        check(c_program_time, status == 8'h03, $sformatf("status %02h right after the program", status));
        wait_ready(ready_at);
        check(c_program_time, ready_at - started >= PROGRAM_NS * 1000 &&
              ready_at - started <= PROGRAM_NS * 1000 + 600 * 1000,
              $sformatf("busy for %0t", ready_at - started));
        read_status(status);
        check(c_program_time, status == 8'h00, $sformatf("status %02h after the program", status));
        for (i = 0; i < 10; i = i + 1)
            expected[(i < 6 ? 16'h4FA + i : 16'h400 + i - 6)] &= 8'hA5 ^ i[7:0];
        read_bytes(8'h0B, 24'h123400, 512);
        ok = 1;
        for (i = 0; i < 6; i = i + 1)
            ok &= buffer[16'hFA + i] == expected[16'h4FA + i];
        check(c_program, ok, $sformatf("byte FA %02h, expected %02h", buffer[16'hFA], expected[16'h4FA]));
        ok = 1;
        for (i = 0; i < 512; i = i + 1)
            ok &= buffer[i] == expected[16'h400 + i];
        check(c_wrap, ok && buffer[0] == expected[16'h400], $sformatf("byte 0 %02h, expected %02h",
                                                                      buffer[0], expected[16'h400]));
        check(c_and, buffer[16'hFC] == (pattern(16'h4FC) & (8'hA5 ^ 8'h02)),
              $sformatf("byte FC %02h, expected %02h", buffer[16'hFC],
                        pattern(16'h4FC) & (8'hA5 ^ 8'h02)));
        // bits already clear stay clear
        command(8'h06);
        select;
        send(8'h02);
        send_address(24'h123500);
        send(8'hFF);
        send(8'h0F);
        deselect;
        wait_ready(ready_at);
        expected[16'h501] &= 8'h0F;
        read_bytes(8'h0B, 24'h123500, 2);
        check(c_and, buffer[0] == expected[16'h500] && buffer[1] == expected[16'h501],
              $sformatf("%02h %02h, expected %02h %02h", buffer[0], buffer[1], expected[16'h500],
                        expected[16'h501]));
        expect_errors(c_quiet, 0, "programs");

        // WITHOUT WEL
        i = flash.ignored_count;
        select;
        send(8'h02);
        send_address(24'h123600);
        send(8'h00);
        deselect;
        read_status(status);
        check(c_no_wel, status == 8'h00, $sformatf("status %02h after a program without WEL", status));
        select;
        send(8'hD8);
        send_address(24'h120000);
        deselect;
        read_status(status);
        check(c_no_wel, status == 8'h00, $sformatf("status %02h after an erase without WEL", status));
        read_bytes(8'h0B, 24'h123600, 1);
        check(c_no_wel, buffer[0] == expected[16'h600] && flash.ignored_count == i + 2,
              $sformatf("byte %02h, expected %02h, %0d ignored", buffer[0], expected[16'h600],
                        flash.ignored_count - i));
        expect_errors(c_quiet, 0, "commands without WEL");

        // ERASE
        put(24'h10FFFF, 8'h00);
        put(24'h110000, 8'h00);
        put(24'h11FFFF, 8'h00);
        put(24'h120000, 8'h00);
        command(8'h06);
        select;
        send(8'hD8);
        send_address(24'h118765);
        deselect;
        started = $time;
        wait_ready(ready_at);
        check(c_erase_time, ready_at - started >= ERASE_64K_NS * 1000 &&
              ready_at - started <= ERASE_64K_NS * 1000 + 600 * 1000,
              $sformatf("64 KB erase busy for %0t", ready_at - started));
        check(c_erase64, flash.memory[24'h110000] == 8'hFF && flash.memory[24'h11FFFF] == 8'hFF &&
              flash.memory[24'h10FFFF] == 8'h00 && flash.memory[24'h120000] == 8'h00,
              $sformatf("bytes around the sector %02h %02h %02h %02h", flash.memory[24'h10FFFF],
                        flash.memory[24'h110000], flash.memory[24'h11FFFF], flash.memory[24'h120000]));

        put(24'h122FFF, 8'h00);
        put(24'h124000, 8'h00);
        command(8'h06);
        select;
        send(8'h20);
        send_address(24'h123456);
        deselect;
        started = $time;
        wait_ready(ready_at);
        check(c_erase_time, ready_at - started >= ERASE_4K_NS * 1000 &&
              ready_at - started <= ERASE_4K_NS * 1000 + 600 * 1000,
              $sformatf("4 KB erase busy for %0t", ready_at - started));
        ok = flash.memory[24'h122FFF] == 8'h00 && flash.memory[24'h124000] == 8'h00;
        for (i = 0; i < 4096; i = i + 1)
            ok &= flash.memory[24'h123000 + i] == 8'hFF;
        check(c_erase4, ok, $sformatf("bytes 12_2FFF %02h, 12_3000 %02h, 12_4000 %02h",
                                      flash.memory[24'h122FFF], flash.memory[24'h123000],
                                      flash.memory[24'h124000]));
        expect_errors(c_quiet, 0, "erases");

        // ERRORS
        command(8'h06);
        select;
        send(8'h02);
        send_address(24'h130000);
        send(8'h00);
        deselect;
        read_bytes(8'h0B, 24'h130000, 1);
        expect_errors(c_busy, 1, "read during a program");
        select;
        send(8'h06);
        deselect;
        expect_errors(c_busy, 1, "write enable during a program");
        wait_ready(ready_at);
        check(c_busy, flash.memory[24'h130000] == 8'h00, "program was lost");

        // every rising edge after the first is 2 ns early
        half_ns = 4;
        read_bytes(8'h0B, 24'h123000, 2);
        half_ns = 8;
        expect_errors(c_clocking, 55, "0Bh at 125 MHz, 56 clocks");
        half_ns = 6;
        read_bytes(8'h0B, 24'h123000, 2);
        half_ns = 8;
        expect_errors(c_clocking, 0, "0Bh at 83 MHz");

        read_bytes(8'h03, 24'h123000, 2);
        expect_errors(c_read_clocking, 16, "03h at 62.5 MHz, 16 data clocks");

        // the last bit of the command byte is clocked with a 2 ns high time
        select;
        host_drive = 4'b0001;
        status = 8'h05;
        for (i = 7; i >= 0; i = i - 1) begin
            host_out[0] = status[i];
            #(half_ns * 1000);
            host_sck = 1'b1;
            #((i == 0 ? 2 : half_ns) * 1000);
            host_sck = 1'b0;
        end
        receive(status);
        deselect;
        expect_errors(c_pulse, 1, "2 ns SCK high time");

        // A program cut after 4 bits of its data byte is not performed.
        command(8'h06);
        select;
        send(8'h02);
        send_address(24'h131000);
        for (i = 0; i < 4; i = i + 1) begin
            host_out[0] = 1'b0;
            clock;
        end
        deselect;
        expect_errors(c_mid_byte, 1, "cs_n high after 36 clocks");
        read_status(status);
        check(c_mid_byte, status == 8'h02 && flash.memory[24'h131000] == 8'hFF,
              $sformatf("status %02h, byte %02h after a cut program", status, flash.memory[24'h131000]));
        command(8'h04);

        host_cs_n = 1'b0;
        #(8 * 1000);
        host_cs_n = 1'b1;
        #(5 * 1000);
        select;
        send(8'h05);
        receive(status);
        deselect;
        expect_errors(c_cs_high, 1, "cs_n high for 5 ns");

        command(8'hC7);
        expect_errors(c_unsupported, 1, "C7h");

        select;
        send(8'h0B);
        send_address(24'h140000);
        for (i = 0; i < 8; i = i + 1)
            clock;
        host_drive = 4'b0010;
        host_out = 4'b0000;
        for (i = 0; i < 8; i = i + 1)
            clock;
        deselect;
`ifdef FOUR_STATE
        expect_errors(c_contention, 8, "host drove dq[1] against FF for 8 clocks");
`else
        expect_errors(c_contention, 0, "two drivers do not show in two states");
`endif

        // BOOT
        write_image(FALLBACK, 32'h5348_4950, 300);
        write_image(PRIMARY, 32'h5052_494D, 517);
        errors_before = flash.error_count;

        boot_and_wait(0);
        check(c_boot_primary, loaded_image == 2'd1 && loaded_id == 32'h5052_494D,
              $sformatf("image %0d id %08h", loaded_image, loaded_id));

        put(PRIMARY + 8 + 200, flash.memory[PRIMARY + 8 + 200] ^ 8'h10);
        boot_and_wait(0);
        check(c_boot_crc, loaded_image == 2'd2 && loaded_id == 32'h5348_4950,
              $sformatf("image %0d id %08h", loaded_image, loaded_id));

        for (i = 0; i < 600; i = i + 1)
            put(PRIMARY + i, 8'hFF);
        boots = boot.boot_count;
        boot_and_wait(1);
        check(c_boot_erased, loaded_image == 2'd2 && loaded_id == 32'h5348_4950,
              $sformatf("image %0d id %08h", loaded_image, loaded_id));
        check(c_boot_pin, boot.boot_count == boots + 1, $sformatf("%0d boots", boot.boot_count - boots));

        // a jump bitstream written in the last page takes the engine elsewhere
        write_image(24'hA00000, 32'h4A554D50, 100);
        write_jump(24'hA00000);
        boot_and_wait(0);
        check(c_boot_jump, loaded_image == 2'd2 && loaded_address == 24'hA00000 &&
              loaded_id == 32'h4A554D50,
              $sformatf("image %0d at %06h id %08h", loaded_image, loaded_address, loaded_id));
        for (i = 0; i < 256; i = i + 1)
            put(JUMP + i, 8'hFF);
        boot_and_wait(0);
        check(c_boot_jump, loaded_image == 2'd2 && loaded_address == FALLBACK,
              $sformatf("image %0d at %06h without a jump command", loaded_image, loaded_address));

        put(FALLBACK + 8 + 300, flash.memory[FALLBACK + 8 + 300] ^ 8'h01);
        boot_and_wait(0);
        check(c_boot_none, loaded_image == 2'd0, $sformatf("image %0d id %08h", loaded_image, loaded_id));

        write_image(PRIMARY, 32'h5052_494D, 517);
        boot_and_wait(1);
        check(c_boot_pin, loaded_image == 2'd1 && boot.boot_count == boots + 5,
              $sformatf("image %0d after PROGRAMN, %0d boots", loaded_image, boot.boot_count - boots));
        expect_errors(c_boot_clean, 0, "boots");

        // BITSTREAMS
        // The primary slot starts with ecpmulti's 256-byte pad.
        write_image(FALLBACK, 32'h5348_4950, 300);
        for (i = 0; i < 1024; i = i + 1)
            put(PRIMARY + i, 8'hFF);
        write_bitstream(PRIMARY + 256, 32'h4111_3043, 32'h5553_4552, 1);
        boot_and_wait(0);
        check(c_bit_good, loaded_image == 2'd1 && loaded_id == 32'h5553_4552 &&
              boot.loaded_read == 8'h6B && boot.loaded_period_ps == 16_130,
              $sformatf("image %0d id %08h, read %02h, MCLK period %0d ps", loaded_image, loaded_id,
                        boot.loaded_read, boot.loaded_period_ps));
        write_bitstream(PRIMARY + 256, 32'h4111_2043, 32'h5553_4552, 1);
        boot_and_wait(0);
        check(c_bit_id, loaded_image == 2'd2 && boot.primary_failure == "device ID",
              $sformatf("image %0d after %0s", loaded_image, boot.primary_failure));
        write_bitstream(PRIMARY + 256, 32'h4111_3043, 32'h5553_4552, 0);
        boot_and_wait(0);
        check(c_bit_crc, loaded_image == 2'd2, $sformatf("image %0d", loaded_image));
        expect_errors(c_boot_clean, 0, "bitstream boots");

        report;
        $finish;
    end

    initial begin
        #(64'd20_000_000_000);
        check(c_quiet, 1'b0, "time-out at 20 ms");
        report;
        $finish;
    end

endmodule

`default_nettype wire
