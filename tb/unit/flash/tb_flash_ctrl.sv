// Testbench for flash_ctrl with the project's flash and boot models and delayed pins.
`timescale 1ns/1ps
`default_nettype none

module tb_flash_ctrl #(
    parameter bit      TIMEOUT_RUN = 1'b0,      // only the time-out scenario, with a slow flash
    parameter real CLOCK_PATH_NS = 7.0,         // USRMCLK and CCLK pad
    parameter real OUTPUT_PATH_NS = 3.0,        // controller to flash pins
    parameter real INPUT_PATH_NS = 3.0,         // flash pins to the sampling register
    parameter int OUTPUT_VALID_NS = 7,
    parameter int OUTPUT_HOLD_NS = 1,
    parameter int PAGE_PROGRAM_NS = 7000,
    parameter int ERASE_64K_NS = 150000,
    parameter int REBOOT_DELAY = 131072,
    parameter int PROGRAM_TIMEOUT_US = 10000,
    parameter int ERASE_TIMEOUT_US = 2000
);

    import "DPI-C" function void exit(input int status);

    reg ref_clk = 1'b0;
    always #4 ref_clk = ~ref_clk;

    reg         ref_rst = 1'b1;
    reg         lb_req = 1'b0;
    reg         lb_we = 1'b0;
    reg  [11:0] lb_addr = 12'd0;
    reg  [31:0] lb_wdata = 32'd0;
    wire [31:0] lb_rdata;
    wire        flash_clk;
    wire        flash_cs_n;
    wire [3:0]  flash_dq_out;
    wire [3:0]  flash_dq_drive;
    wire [3:0]  flash_dq_in;
    wire        programn;

    flash_ctrl #(
        .PROGRAM_TIMEOUT_US(PROGRAM_TIMEOUT_US[22:0]),
        .ERASE_TIMEOUT_US(ERASE_TIMEOUT_US[22:0]),
        .REBOOT_DELAY(REBOOT_DELAY[17:0])
    ) dut (
        .ref_clk(ref_clk), .ref_rst(ref_rst),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata), .lb_rdata(lb_rdata),
        .flash_clk(flash_clk), .flash_cs_n(flash_cs_n), .flash_dq_out(flash_dq_out),
        .flash_dq_drive(flash_dq_drive), .flash_dq_in(flash_dq_in), .programn(programn));

    USRMCLK flash_clock_out (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));

    // PINS
    // The flash clock leaves through USRMCLK and reaches the flash later than the data lines.
    // While the boot engine configures the device it owns the flash pins.
    logic       clock_pin = 1'b0;
    logic       select_pin = 1'b1;
    logic [3:0] master_out_pin = 4'h0;
    logic [3:0] master_drive_pin = 4'h0;
    logic [3:0] sample_pin = 4'hF;

    always @(flash_clock_out.mclk) clock_pin <= #(CLOCK_PATH_NS) flash_clock_out.mclk;
    always @(flash_cs_n) select_pin <= #(OUTPUT_PATH_NS) flash_cs_n;
    always @(flash_dq_out) master_out_pin <= #(OUTPUT_PATH_NS) flash_dq_out;
    always @(flash_dq_drive) master_drive_pin <= #(OUTPUT_PATH_NS) flash_dq_drive;

    wire        configuring;
    wire [1:0]  loaded_image;
    wire [31:0] loaded_id;
    wire        boot_sck;
    wire        boot_cs_n;
    wire        boot_si;

    wire       sck = configuring ? boot_sck : clock_pin;
    wire       cs_n = configuring ? boot_cs_n : select_pin;
    wire [3:0] dq;
    pullup (dq[0]);
    pullup (dq[1]);
    pullup (dq[2]);
    pullup (dq[3]);

    assign dq[0] = configuring ? boot_si : master_drive_pin[0] ? master_out_pin[0] : 1'bz;
    assign dq[1] = !configuring && master_drive_pin[1] ? master_out_pin[1] : 1'bz;
    assign dq[2] = !configuring && master_drive_pin[2] ? master_out_pin[2] : 1'bz;
    assign dq[3] = !configuring && master_drive_pin[3] ? master_out_pin[3] : 1'bz;

    always @(dq) sample_pin <= #(INPUT_PATH_NS) dq;
    assign flash_dq_in = sample_pin;

    qspi_flash #(.OUTPUT_HOLD_NS(OUTPUT_HOLD_NS), .OUTPUT_VALID_NS(OUTPUT_VALID_NS),
                 .PAGE_PROGRAM_NS(PAGE_PROGRAM_NS), .ERASE_64K_NS(ERASE_64K_NS))
        flash (.sck(sck), .cs_n(cs_n), .dq(dq));

    // The boot engine samples on its rising clock edge, so its clock is slowed to give the
    // flash's output valid time of the slow run.
    boot_model #(.PRIMARY_ADDRESS(24'h000000), .FALLBACK_ADDRESS(24'h800000), .SCK_PERIOD_NS(40))
        boot (.programn(programn), .configuring(configuring), .loaded_image(loaded_image),
              .loaded_id(loaded_id), .sck(boot_sck), .cs_n(boot_cs_n), .si(boot_si), .so(dq[1]));

    // PIN MONITOR
    // Opcodes are counted from the pins. Both sides driving a line, and DQ0 changing near a
    // rising clock at the flash, are errors.
    int         opcode_count [0:255];
    int         sniff_bits;
    logic [7:0] sniff;
    int         contention_checks = 0;
    int         contentions = 0;
    int         edge_checks = 0;
    int         edge_errors = 0;
    realtime    last_data_change = 0;
    realtime    last_rise = -100ns;
    realtime    write_done = 0;
    localparam realtime FLASH_SETUP = 2ns;
    localparam realtime FLASH_HOLD = 3ns;

    initial
        for (int i = 0; i < 256; i++)
            opcode_count[i] = 0;

    always @(negedge select_pin)
        sniff_bits = 0;

    always @(posedge clock_pin)
        if (!select_pin && !configuring) begin
            last_rise = $realtime;
            if (master_drive_pin[0]) begin
                edge_checks++;
                if ($realtime - last_data_change < FLASH_SETUP) begin
                    edge_errors++;
                    $display("[%0t] DQ0 setup at the flash %0t", $realtime,
                             $realtime - last_data_change);
                end
            end
            if (sniff_bits < 8) begin
                sniff = {sniff[6:0], dq[0]};
                sniff_bits++;
                if (sniff_bits == 8)
                    opcode_count[sniff]++;
            end
        end

    always @(master_out_pin[0] or master_drive_pin[0]) begin
        last_data_change = $realtime;
        if (!select_pin && master_drive_pin[0] && $realtime - last_rise < FLASH_HOLD) begin
            edge_errors++;
            $display("[%0t] DQ0 hold at the flash %0t", $realtime, $realtime - last_rise);
        end
    end

    always @(flash.out_enable or master_drive_pin or configuring) begin
        contention_checks++;
        if (!configuring && (flash.out_enable & master_drive_pin) != 4'h0) begin
            contentions++;
            if (contentions <= 5)
                $display("[%0t] both sides drive DQ %b",
                         $realtime, flash.out_enable & master_drive_pin);
        end
    end

    always @(negedge flash.busy)
        write_done = $realtime;

    // CHECKS
    localparam int MAX_CHECKS = 32;
    int    check_runs [MAX_CHECKS];
    int    check_errors [MAX_CHECKS];
    string check_names [MAX_CHECKS];
    int    check_total = 0;

    function automatic int check_add(input string name);
        check_names[check_total] = name;
        check_runs[check_total] = 0;
        check_errors[check_total] = 0;
        check_total++;
        return check_total - 1;
    endfunction

    function automatic void check(input int id, input bit ok, input string text);
        check_runs[id]++;
        if (!ok) begin
            check_errors[id]++;
            if (check_errors[id] <= 5)
                $display("[%0t] FAIL %s: %s", $realtime, check_names[id], text);
        end
    endfunction

    // A check that never ran counts as failed.
    task automatic report();
        int passed = 0;
        int failed = 0;
        for (int i = 0; i < check_total; i++) begin
            if (check_runs[i] == 0 || check_errors[i] != 0) begin
                failed++;
                $display("FAIL %s: %0d errors in %0d checks", check_names[i], check_errors[i],
                         check_runs[i]);
            end else begin
                passed++;
                $display("pass %s: %0d checks", check_names[i], check_runs[i]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $fflush();
        exit(failed != 0 ? 1 : 0);
    endtask

    int C_ID, C_READ, C_PROGRAM, C_ERASE, C_POLL, C_TIMEOUT, C_REFUSE_ERASE, C_REFUSE_PROGRAM;
    int C_BOUNDARY, C_CHECK_GOOD, C_CHECK_BAD, C_CRC_VECTOR, C_REBOOT_REFUSED, C_REBOOT;
    int C_CLEARS_GOOD, C_REGISTERS, C_BUSY_WRITES, C_LENGTH_RULES, C_UPDATE, C_PINS, C_SETTINGS;

    initial begin
        if (TIMEOUT_RUN) begin
            C_TIMEOUT = check_add("time-out of program and erase, then recovery");
        end else begin
            C_REGISTERS = check_add("register reads and writes");
            C_ID = check_add("read ID");
            C_READ = check_add("read into the page window");
            C_PROGRAM = check_add("program a page and read it back");
            C_ERASE = check_add("erase a sector");
            C_POLL = check_add("busy until write-in-progress clears");
            C_LENGTH_RULES = check_add("bad lengths refused, not counted");
            C_REFUSE_ERASE = check_add("erase in the shipping area refused");
            C_REFUSE_PROGRAM = check_add("program in the shipping area refused");
            C_BOUNDARY = check_add("last primary page and sector allowed");
            C_SETTINGS = check_add("settings sector writable, its neighbours refused");
            C_CRC_VECTOR = check_add("CRC-32 of 123456789 is CBF43926");
            C_CHECK_GOOD = check_add("check good on the primary image");
            C_CHECK_BAD = check_add("check bad or elsewhere is not good");
            C_REBOOT_REFUSED = check_add("reboot refused without key or good check");
            C_CLEARS_GOOD = check_add("program and erase clear check good");
            C_BUSY_WRITES = check_add("writes while busy ignored");
            C_UPDATE = check_add("cut or corrupted update boots the shipping image");
            C_REBOOT = check_add("reboot drives PROGRAMN after the delay, primary boots");
        end
        C_PINS = check_add("no contention, DQ0 setup and hold met at the flash");
    end

    // LOCAL BUS
    localparam logic [11:0] STATUS = 12'h000, ADDRESS = 12'h004, LENGTH = 12'h008,
                            COMMAND = 12'h00C, ID = 12'h010, CRC = 12'h014, EXPECTED = 12'h018,
                            REFUSED = 12'h01C, PAGE = 12'h100;

    // The bus inputs and the release of ref_rst change DRIVE_DELAY after the edge, as they would
    // from a register. Verilator lets a process woken by the edge update a variable before the
    // flip-flops of that edge have sampled it, and the controller sees the new value or the old
    // one depending on whether a continuous assignment lies between, so an access driven on the
    // edge itself can act a cycle early or not.
    localparam realtime DRIVE_DELAY = 1ns;

    task automatic lb_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge ref_clk);
        #(DRIVE_DELAY);
        lb_req <= 1'b1;
        lb_we <= 1'b1;
        lb_addr <= address;
        lb_wdata <= data;
        @(posedge ref_clk);
        #(DRIVE_DELAY);
        lb_req <= 1'b0;
        lb_we <= 1'b0;
    endtask

    // The word is taken on the edge that ends the second cycle after the request, as the register
    // bus takes it.
    task automatic lb_read(input logic [11:0] address, output logic [31:0] data);
        @(posedge ref_clk);
        #(DRIVE_DELAY);
        lb_req <= 1'b1;
        lb_we <= 1'b0;
        lb_addr <= address;
        @(posedge ref_clk);
        #(DRIVE_DELAY);
        lb_req <= 1'b0;
        @(posedge ref_clk);
        @(posedge ref_clk);
        data = lb_rdata;
    endtask

    // Starts a command and waits for busy to fall.
    task automatic run(input logic [31:0] command, output logic [31:0] status);
        logic [31:0] value;
        longint waited = 0;
        lb_write(COMMAND, command);
        do begin
            lb_read(STATUS, value);
            waited += 3;
        end while (value[0] && waited < 10_000_000);
        status = value;
    endtask

    task automatic flash_op(input logic [3:0] code, input logic [23:0] address_value,
                            input logic [23:0] length_value, output logic [31:0] status);
        lb_write(ADDRESS, {8'd0, address_value});
        lb_write(LENGTH, {8'd0, length_value});
        run({28'd0, code}, status);
    endtask

    function automatic logic [31:0] pattern_word(input int seed, input int index);
        return 32'(seed * 32'h0101_0101 + index * 32'h0407_0B0D);
    endfunction

    function automatic logic [7:0] window_byte(input int seed, input int index);
        logic [31:0] word = pattern_word(seed, index / 4);
        return word[8 * (3 - index % 4) +: 8];
    endfunction

    task automatic fill_window(input int seed);
        for (int k = 0; k < 64; k++)
            lb_write(PAGE + 12'(4 * k), pattern_word(seed, k));
    endtask

    function automatic logic [31:0] crc_of(input logic [7:0] bytes [], input int count);
        logic [31:0] crc = 32'hFFFF_FFFF;
        for (int i = 0; i < count; i++) begin
            crc ^= {24'd0, bytes[i]};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic logic [31:0] flash_crc(input logic [23:0] start, input int count);
        logic [7:0] bytes [] = new[count];
        for (int i = 0; i < count; i++)
            bytes[i] = flash.memory[start + 24'(i)];
        return crc_of(bytes, count);
    endfunction

    function automatic logic [31:0] sum_area(input logic [23:0] start, input int count);
        logic [31:0] sum = 0;
        for (int i = 0; i < count; i++)
            sum = sum * 31 + {24'd0, flash.memory[start + 24'(i)]};
        return sum;
    endfunction

    // TEST IMAGES
    // The boot model's stand-in bitstream: preamble, length, body, CRC of length and body.
    logic [7:0] image [];

    task automatic make_image(input logic [31:0] id, input int body_bytes);
        logic [7:0] covered [] = new[4 + body_bytes];
        logic [31:0] crc;
        image = new[12 + body_bytes];
        image[0] = 8'hFF;
        image[1] = 8'hFF;
        image[2] = 8'hBD;
        image[3] = 8'hB3;
        for (int i = 0; i < 4; i++)
            image[4 + i] = 8'(body_bytes >> (24 - 8 * i));
        for (int i = 0; i < body_bytes; i++)
            image[8 + i] = i < 4 ? id[31 - 8 * i -: 8] : 8'(i * 29 + 7);
        for (int i = 0; i < 4 + body_bytes; i++)
            covered[i] = image[4 + i];
        crc = crc_of(covered, 4 + body_bytes);
        for (int i = 0; i < 4; i++)
            image[8 + body_bytes + i] = crc[8 * i +: 8];
    endtask

    // Programs one 256-byte page of the image, padding with FF, optionally with one bad byte.
    task automatic program_image_page(input int page, input bit corrupt,
                                      output logic [31:0] status);
        logic [31:0] word;
        for (int k = 0; k < 64; k++) begin
            for (int b = 0; b < 4; b++) begin
                int index = page * 256 + 4 * k + b;
                word[8 * (3 - b) +: 8] = index < image.size() ? image[index] : 8'hFF;
            end
            if (corrupt && k == 17)
                word[12] = ~word[12];
            lb_write(PAGE + 12'(4 * k), word);
        end
        flash_op(4'd3, 24'(page * 256), 24'd256, status);
    endtask

    // The boot engine sees PROGRAMN fall, or a power cycle, and the design restarts after it.
    task automatic wait_boot();
        wait (configuring);
        restart();
    endtask

    task automatic restart();
        wait (!configuring);
        ref_rst <= 1'b1;
        repeat (4) @(posedge ref_clk);
        #(DRIVE_DELAY);
        ref_rst <= 1'b0;
        repeat (4) @(posedge ref_clk);
    endtask

    // SCENARIO
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] refused_before;
    logic [31:0] shipping_sum;
    int          count_before;
    int          errors;
    int          pages;
    realtime     started;
    longint      reboot_edge;
    longint      cycle = 0;

    // The edge on which the controller takes the reboot command is the one that raises reboot
    // pending. Both ends are timed on the controller's own registers, free of testbench races.
    realtime reboot_taken = 0;
    realtime programn_fell = 0;

    always @(posedge ref_clk)
        cycle <= cycle + 1;

    always @(posedge dut.reboot_pending)
        reboot_taken = $realtime;

    always @(negedge programn)
        programn_fell = $realtime;

    task automatic unit_checks();
        // Registers
        lb_write(ADDRESS, 32'hFF12_3456);
        lb_write(LENGTH, 32'h0000_0100);
        lb_write(EXPECTED, 32'hDEAD_BEEF);
        lb_read(ADDRESS, value);
        check(C_REGISTERS, value == 32'h0012_3456, $sformatf("address %h", value));
        lb_read(LENGTH, value);
        check(C_REGISTERS, value == 32'h0000_0100, $sformatf("length %h", value));
        lb_read(EXPECTED, value);
        check(C_REGISTERS, value == 32'hDEAD_BEEF, $sformatf("expected %h", value));
        lb_read(COMMAND, value);
        check(C_REGISTERS, value == 32'd0, $sformatf("command reads %h", value));
        lb_read(STATUS, value);
        check(C_REGISTERS, value == 32'd0, $sformatf("status after reset %h", value));
        lb_write(PAGE + 12'h0FC, 32'hA5A5_0102);
        lb_read(PAGE + 12'h0FC, value);
        check(C_REGISTERS, value == 32'hA5A5_0102, $sformatf("page word 63 %h", value));
        lb_read(ADDRESS, value);
        check(C_REGISTERS, value == 32'h0012_3456,
              $sformatf("address after a window read %h", value));

        // Read ID
        run(32'd1, status);
        lb_read(ID, value);
        check(C_ID, value == 32'h005A_4018, $sformatf("ID %h", value));
        check(C_ID, status[3:0] == 4'd0, $sformatf("status %h", status));
        check(C_ID, opcode_count[8'h9F] == 1, $sformatf("%0d ID commands", opcode_count[8'h9F]));

        // Read a page, then five bytes at an odd address that leave the rest of the window
        flash_op(4'd2, 24'h012300, 24'd256, status);
        errors = 0;
        for (int k = 0; k < 64; k++) begin
            lb_read(PAGE + 12'(4 * k), value);
            for (int b = 0; b < 4; b++)
                if (value[8 * (3 - b) +: 8] != flash.memory[24'h012300 + 4 * k + b])
                    errors++;
        end
        check(C_READ, errors == 0, $sformatf("%0d bytes differ", errors));
        check(C_READ, status[3:0] == 4'd0 && opcode_count[8'h6B] == 1,
              $sformatf("status %h", status));
        flash_op(4'd2, 24'h012381, 24'd5, status);
        lb_read(PAGE + 12'h000, value);
        check(C_READ, value == {flash.memory[24'h012381], flash.memory[24'h012382],
                                flash.memory[24'h012383], flash.memory[24'h012384]},
              $sformatf("word 0 %h", value));
        lb_read(PAGE + 12'h004, value);
        check(C_READ, value == {flash.memory[24'h012385], flash.memory[24'h012305],
                                flash.memory[24'h012306], flash.memory[24'h012307]},
              $sformatf("word 1 %h keeps its last three bytes", value));

        // Program a whole page in an erased sector and read it back
        fill_window(3);
        count_before = opcode_count[8'h05];
        flash_op(4'd3, 24'h010000, 24'd256, status);
        check(C_PROGRAM, status[3:0] == 4'd0, $sformatf("status %h", status));
        errors = 0;
        for (int i = 0; i < 256; i++)
            if (flash.memory[24'h010000 + i] != window_byte(3, i))
                errors++;
        check(C_PROGRAM, errors == 0, $sformatf("%0d bytes differ in the flash", errors));
        check(C_POLL, opcode_count[8'h05] - count_before >= 3,
              $sformatf("%0d status reads", opcode_count[8'h05] - count_before));
        check(C_POLL, write_done > 0 && $realtime - write_done < 2us,
              $sformatf("busy fell %0t after the flash finished", $realtime - write_done));
        fill_window(9);
        flash_op(4'd2, 24'h010000, 24'd256, status);
        errors = 0;
        for (int k = 0; k < 64; k++) begin
            lb_read(PAGE + 12'(4 * k), value);
            for (int b = 0; b < 4; b++)
                if (value[8 * (3 - b) +: 8] != window_byte(3, 4 * k + b))
                    errors++;
        end
        check(C_PROGRAM, errors == 0, $sformatf("%0d bytes differ on read back", errors));

        // Sixteen bytes at an offset inside a page
        fill_window(5);
        flash_op(4'd3, 24'h010180, 24'd16, status);
        errors = 0;
        for (int i = 0; i < 16; i++)
            if (flash.memory[24'h010180 + i] != window_byte(5, i))
                errors++;
        check(C_PROGRAM, errors == 0 && flash.memory[24'h010190] == 8'hFF
                         && flash.memory[24'h01017F] == 8'hFF,
              $sformatf("%0d bytes differ at the offset, neighbours %h %h", errors,
                        flash.memory[24'h01017F], flash.memory[24'h010190]));

        // Erase that sector
        count_before = flash.erase_count;
        flash.memory[24'h020000] = 8'h12;
        flash.memory[24'h00FFFF] = 8'h34;
        flash_op(4'd4, 24'h010000, 24'd0, status);
        errors = 0;
        for (int i = 0; i < 65536; i++)
            if (flash.memory[24'h010000 + i] != 8'hFF)
                errors++;
        check(C_ERASE, errors == 0, $sformatf("%0d bytes not erased", errors));
        check(C_ERASE, flash.memory[24'h020000] == 8'h12 && flash.memory[24'h00FFFF] == 8'h34,
              "a neighbouring sector changed");
        check(C_ERASE, flash.erase_count == count_before + 1 && status[3:0] == 4'd0,
              $sformatf("status %h", status));
        check(C_POLL, write_done > 0 && $realtime - write_done < 2us,
              $sformatf("busy fell %0t after the erase finished", $realtime - write_done));

        // Bad lengths and a page crossing are refused without counting or reaching the flash
        lb_read(REFUSED, refused_before);
        count_before = opcode_count[8'h02] + opcode_count[8'h6B];
        flash_op(4'd2, 24'h010000, 24'd0, status);
        check(C_LENGTH_RULES, status[2], "read of 0 bytes");
        flash_op(4'd2, 24'h010000, 24'd257, status);
        check(C_LENGTH_RULES, status[2], "read of 257 bytes");
        flash_op(4'd3, 24'h010010, 24'd256, status);
        check(C_LENGTH_RULES, status[2], "program across a page");
        flash_op(4'd3, 24'h010000, 24'd0, status);
        check(C_LENGTH_RULES, status[2], "program of 0 bytes");
        flash_op(4'd5, 24'h000000, 24'd0, status);
        check(C_LENGTH_RULES, status[2], "check of 0 bytes");
        flash_op(4'd5, 24'h000000, 24'h800001, status);
        check(C_LENGTH_RULES, status[2], "check longer than the primary slot");
        lb_read(REFUSED, value);
        check(C_LENGTH_RULES, value == refused_before, "counted as shipping-area refusals");
        check(C_LENGTH_RULES, opcode_count[8'h02] + opcode_count[8'h6B] == count_before,
              "reached the flash");
        flash_op(4'd2, 24'h010000, 24'd4, status);
        check(C_LENGTH_RULES, status[2] == 1'b0, "refused flag not cleared by the next command");

        // Shipping area: erase and program refused, never reach the flash, flash unchanged
        shipping_sum = sum_area(24'h800000, 64 * 1024) ^ sum_area(24'hFFFF00, 256);
        count_before = opcode_count[8'hD8] + opcode_count[8'h02] + opcode_count[8'h06];
        lb_read(REFUSED, refused_before);
        flash_op(4'd4, 24'h800000, 24'd0, status);
        check(C_REFUSE_ERASE, status[2] && !status[0],
              $sformatf("first sector, status %h", status));
        flash_op(4'd4, 24'h840000, 24'd0, status);
        check(C_REFUSE_ERASE, status[2], $sformatf("inside, status %h", status));
        flash_op(4'd4, 24'hFF0000, 24'd0, status);
        check(C_REFUSE_ERASE, status[2], $sformatf("jump table sector, status %h", status));
        fill_window(7);
        flash_op(4'd3, 24'h800000, 24'd4, status);
        check(C_REFUSE_PROGRAM, status[2], $sformatf("first page, status %h", status));
        flash_op(4'd3, 24'h800000, 24'd1, status);
        check(C_REFUSE_PROGRAM, status[2], $sformatf("one byte at the base, status %h", status));
        flash_op(4'd3, 24'h7FFFFC, 24'd8, status);
        check(C_REFUSE_PROGRAM, status[2], $sformatf("straddling the base, status %h", status));
        flash_op(4'd3, 24'hFFFF00, 24'd256, status);
        check(C_REFUSE_PROGRAM, status[2], $sformatf("jump table page, status %h", status));
        flash_op(4'd3, 24'hFFFFFF, 24'd2, status);
        check(C_REFUSE_PROGRAM, status[2], $sformatf("past the end, status %h", status));
        lb_read(REFUSED, value);
        check(C_REFUSE_ERASE, value == refused_before + 8, $sformatf("FLASH_REFUSED %0d", value));
        check(C_REFUSE_PROGRAM, value == refused_before + 8, $sformatf("FLASH_REFUSED %0d", value));
        check(C_REFUSE_ERASE, opcode_count[8'hD8] + opcode_count[8'h02] + opcode_count[8'h06]
                              == count_before, "a write command reached the flash");
        check(C_REFUSE_PROGRAM, (sum_area(24'h800000, 64 * 1024) ^ sum_area(24'hFFFF00, 256))
                                == shipping_sum, "shipping area changed");

        // The last primary sector and page are still writable
        flash_op(4'd4, 24'h7F0000, 24'd0, status);
        check(C_BOUNDARY, status[3:0] == 4'd0, $sformatf("erase 7F0000, status %h", status));
        fill_window(11);
        flash_op(4'd3, 24'h7FFF00, 24'd256, status);
        check(C_BOUNDARY, status[3:0] == 4'd0, $sformatf("program 7FFF00, status %h", status));
        check(C_BOUNDARY, flash.memory[24'h7FFFFF] == window_byte(11, 255)
                          && flash.memory[24'h800000] == 8'hFF && flash.memory[24'h800002] == 8'hBD,
              $sformatf("last byte %h, shipping bytes %h %h", flash.memory[24'h7FFFFF],
                        flash.memory[24'h800000], flash.memory[24'h800002]));

        // Board settings sector between the shipping image and the jump table sector
        flash.memory[24'hFE1234] = 8'h00;
        flash_op(4'd4, 24'hFE8000, 24'd0, status);
        check(C_SETTINGS, status[3:0] == 4'd0 && flash.memory[24'hFE1234] == 8'hFF,
              $sformatf("erase FE8000, status %h, byte %h", status, flash.memory[24'hFE1234]));
        fill_window(13);
        flash_op(4'd3, 24'hFEFF00, 24'd256, status);
        check(C_SETTINGS, status[3:0] == 4'd0 && flash.memory[24'hFEFFFF] == window_byte(13, 255),
              $sformatf("program FEFF00, status %h, last byte %h", status, flash.memory[24'hFEFFFF]));
        shipping_sum = sum_area(24'hFD0000, 64 * 1024) ^ sum_area(24'hFF0000, 64 * 1024);
        lb_read(REFUSED, refused_before);
        flash_op(4'd4, 24'hFDFFFF, 24'd0, status);
        check(C_SETTINGS, status[2], $sformatf("erase of the last shipping sector, status %h", status));
        flash_op(4'd3, 24'hFEFFFF, 24'd2, status);
        check(C_SETTINGS, status[2], $sformatf("program into the jump table sector, status %h", status));
        flash_op(4'd3, 24'hFDFFFF, 24'd2, status);
        check(C_SETTINGS, status[2], $sformatf("program from the shipping area, status %h", status));
        lb_read(REFUSED, value);
        check(C_SETTINGS, value == refused_before + 3 &&
                          (sum_area(24'hFD0000, 64 * 1024) ^ sum_area(24'hFF0000, 64 * 1024)) == shipping_sum,
              $sformatf("FLASH_REFUSED rose by %0d, or a neighbour changed", value - refused_before));

        // CRC of the standard vector
        lb_write(PAGE + 12'h000, "1234");
        lb_write(PAGE + 12'h004, "5678");
        lb_write(PAGE + 12'h008, {"9", 24'hFFFFFF});
        flash_op(4'd3, 24'h020100, 24'd9, status);
        lb_write(EXPECTED, 32'hCBF4_3926);
        flash_op(4'd5, 24'h020100, 24'd9, status);
        lb_read(CRC, value);
        check(C_CRC_VECTOR, value == 32'hCBF4_3926, $sformatf("CRC %h", value));
        check(C_CHECK_BAD, status[1] == 1'b0, "matching check away from the primary start is good");

        // A four-page primary image, then good and bad checks
        for (int p = 0; p < 4; p++) begin
            fill_window(20 + p);
            flash_op(4'd3, 24'(p * 256), 24'd256, status);
        end
        lb_write(EXPECTED, flash_crc(24'h000000, 1024));
        flash_op(4'd5, 24'h000000, 24'd1024, status);
        check(C_CHECK_GOOD, status[1] && status[3:2] == 2'b00, $sformatf("status %h", status));
        lb_read(CRC, value);
        check(C_CHECK_GOOD, value == flash_crc(24'h000000, 1024), $sformatf("CRC %h", value));
        flash.memory[24'h000200] ^= 8'h10;
        flash_op(4'd5, 24'h000000, 24'd1024, status);
        check(C_CHECK_BAD, !status[1], $sformatf("corrupted byte, status %h", status));
        lb_read(CRC, value);
        check(C_CHECK_BAD, value == flash_crc(24'h000000, 1024), $sformatf("CRC %h", value));
        flash.memory[24'h000200] ^= 8'h10;
        flash_op(4'd5, 24'h000000, 24'd1024, status);
        check(C_CHECK_GOOD, status[1], $sformatf("restored, status %h", status));
        lb_write(EXPECTED, flash_crc(24'h000000, 1023));
        flash_op(4'd5, 24'h000000, 24'd1024, status);
        check(C_CHECK_BAD, !status[1], $sformatf("wrong expected, status %h", status));

        // A long check across sectors of the shipping image
        lb_write(EXPECTED, flash_crc(24'h800000, 128 * 1024 + 3));
        flash_op(4'd5, 24'h800000, 24'd131075, status);
        lb_read(CRC, value);
        check(C_CHECK_GOOD, value == flash_crc(24'h800000, 128 * 1024 + 3),
              $sformatf("128 KB CRC %h", value));
        check(C_CHECK_BAD, !status[1], "good check outside the primary image");

        // Reboot refused without a good check, without the key or with a wrong key
        run(32'hB007_0006, status);
        check(C_REBOOT_REFUSED, status[2] && !status[4],
              $sformatf("no good check, status %h", status));
        lb_write(EXPECTED, flash_crc(24'h000000, 1024));
        flash_op(4'd5, 24'h000000, 24'd1024, status);
        check(C_CHECK_GOOD, status[1], $sformatf("status %h", status));
        run(32'h0000_0006, status);
        check(C_REBOOT_REFUSED, status[2] && !status[4] && status[1],
              $sformatf("no key, status %h", status));
        run(32'hB006_0006, status);
        check(C_REBOOT_REFUSED, status[2] && !status[4], $sformatf("wrong key, status %h", status));
        repeat (REBOOT_DELAY + 100) @(posedge ref_clk);
        check(C_REBOOT_REFUSED, programn === 1'b1 && !configuring, "PROGRAMN pulled");

        // Program and erase clear check good, a refused one leaves it
        flash_op(4'd4, 24'h800000, 24'd0, status);
        check(C_CLEARS_GOOD, status[1] && status[2], $sformatf("after a refused erase %h", status));
        fill_window(30);
        flash_op(4'd3, 24'h030000, 24'd4, status);
        check(C_CLEARS_GOOD, !status[1], $sformatf("after a program %h", status));
        flash_op(4'd5, 24'h000000, 24'd1024, status);
        check(C_CLEARS_GOOD, status[1], $sformatf("check again %h", status));
        flash_op(4'd4, 24'h040000, 24'd0, status);
        check(C_CLEARS_GOOD, !status[1], $sformatf("after an erase %h", status));

        // Writes while busy are ignored
        lb_write(ADDRESS, 32'h0);
        lb_write(LENGTH, 32'd1024);
        count_before = opcode_count[8'h9F];
        lb_write(COMMAND, 32'd5);
        lb_write(ADDRESS, 32'h0012_3400);
        lb_write(LENGTH, 32'd8);
        lb_write(EXPECTED, 32'h1234_5678);
        lb_write(PAGE, 32'h0BAD_0BAD);
        lb_write(COMMAND, 32'd1);
        lb_read(STATUS, value);
        check(C_BUSY_WRITES, value[0], "not busy during a check");
        run(32'd0, status);
        check(C_BUSY_WRITES, status[1], $sformatf("check disturbed, status %h", status));
        lb_read(ADDRESS, value);
        check(C_BUSY_WRITES, value == 32'h0, $sformatf("address %h", value));
        lb_read(LENGTH, value);
        check(C_BUSY_WRITES, value == 32'd1024, $sformatf("length %h", value));
        lb_read(PAGE, value);
        check(C_BUSY_WRITES, value != 32'h0BAD_0BAD, "page window written");
        check(C_BUSY_WRITES, opcode_count[8'h9F] == count_before, "command started while busy");
    endtask

    task automatic update_checks();
        // A cut update: every page but the first, which carries the preamble, then power fails
        make_image(32'hC0DE_0002, 1800);
        pages = (image.size() + 255) / 256;
        flash_op(4'd4, 24'h000000, 24'd0, status);
        for (int p = 1; p < pages; p++)
            program_image_page(p, 1'b0, status);
        boot.power_cycle();
        wait_boot();
        check(C_UPDATE, loaded_image == 2'd2 && loaded_id == 32'hC0DE_0001,
              $sformatf("cut update booted image %0d id %h", loaded_image, loaded_id));

        // A corrupted page: the check against the host's CRC fails and the reboot is refused
        flash_op(4'd4, 24'h000000, 24'd0, status);
        for (int p = pages - 1; p >= 0; p--)
            program_image_page(p, p == 1, status);
        lb_write(EXPECTED, crc_of(image, image.size()));
        flash_op(4'd5, 24'h000000, 24'(image.size()), status);
        check(C_UPDATE, !status[1], $sformatf("corrupted image checked good, status %h", status));
        run(32'hB007_0006, status);
        check(C_UPDATE, status[2] && !status[4],
              $sformatf("reboot not refused, status %h", status));
        boot.power_cycle();
        wait_boot();
        check(C_UPDATE, loaded_image == 2'd2 && loaded_id == 32'hC0DE_0001,
              $sformatf("corrupted update booted image %0d id %h", loaded_image, loaded_id));

        // A good update, pages from last to first, checked, then rebooted from the command
        flash_op(4'd4, 24'h000000, 24'd0, status);
        for (int p = pages - 1; p >= 0; p--)
            program_image_page(p, 1'b0, status);
        lb_write(EXPECTED, crc_of(image, image.size()));
        flash_op(4'd5, 24'h000000, 24'(image.size()), status);
        check(C_REBOOT, status[1], $sformatf("check before reboot %h", status));
        lb_write(COMMAND, 32'hB007_0006);
        #1;
        reboot_edge = cycle;
        lb_read(STATUS, value);
        check(C_REBOOT, value[4] && !value[2] && !value[0], $sformatf("status %h", value));
        while (programn === 1'b1 && cycle < reboot_edge + REBOOT_DELAY + 10) begin
            @(posedge ref_clk);
            #1;
        end
        check(C_REBOOT, programn === 1'b0 && programn_fell - reboot_taken == REBOOT_DELAY * 8ns,
              $sformatf("PROGRAMN low %0.1f cycles after the command",
                        (programn_fell - reboot_taken) / 8ns));
        count_before = opcode_count[8'h6B];
        lb_write(COMMAND, 32'd5);
        wait (!configuring);
        check(C_REBOOT, programn === 1'b0, "PROGRAMN released while the device configures");
        check(C_REBOOT, opcode_count[8'h6B] == count_before, "command run after the reboot");
        check(C_REBOOT, loaded_image == 2'd1 && loaded_id == 32'hC0DE_0002 && boot.boot_count == 3,
              $sformatf("booted image %0d id %h, %0d boots", loaded_image, loaded_id,
                        boot.boot_count));
        restart();
    endtask

    task automatic timeout_checks();
        // The flash programs for twice the program limit and erases for longer than the erase limit
        fill_window(40);
        started = $realtime;
        flash_op(4'd3, 24'h050000, 24'd16, status);
        check(C_TIMEOUT, status[3] && !status[0] && !status[1],
              $sformatf("program, status %h", status));
        check(C_TIMEOUT, $realtime - started >= PROGRAM_TIMEOUT_US * 1us
                         && $realtime - started < PROGRAM_TIMEOUT_US * 1us + 20us,
              $sformatf("program gave up after %0t", $realtime - started));
        check(C_TIMEOUT, flash.busy, "flash finished before the time-out");

        // An erase while the flash is still busy waits, then gives up without sending the erase
        count_before = opcode_count[8'hD8];
        started = $realtime;
        flash_op(4'd4, 24'h050000, 24'd0, status);
        check(C_TIMEOUT, status[3], $sformatf("erase while still busy, status %h", status));
        check(C_TIMEOUT, $realtime - started >= ERASE_TIMEOUT_US * 1us
                         && $realtime - started < ERASE_TIMEOUT_US * 1us + 20us,
              $sformatf("erase gave up after %0t", $realtime - started));
        check(C_TIMEOUT,
              opcode_count[8'hD8] == count_before && flash.error_count == 0,
              "erase sent while the flash was busy");

        // An erase that the flash does not finish in time
        wait (!flash.busy);
        check(C_TIMEOUT, flash.memory[24'h050000] == window_byte(40, 0), "program lost");
        started = $realtime;
        flash_op(4'd4, 24'h050000, 24'd0, status);
        check(C_TIMEOUT, status[3] && opcode_count[8'hD8] == count_before + 1,
              $sformatf("slow erase, status %h", status));
        check(C_TIMEOUT, $realtime - started >= ERASE_TIMEOUT_US * 1us
                         && $realtime - started < ERASE_TIMEOUT_US * 1us + 20us,
              $sformatf("erase gave up after %0t", $realtime - started));

        // Recovery once the flash is idle
        wait (!flash.busy);
        flash_op(4'd2, 24'h050000, 24'd16, status);
        lb_read(PAGE, value);
        check(C_TIMEOUT, status[3:0] == 4'd0 && value == 32'hFFFF_FFFF,
              $sformatf("read after recovery, status %h word %h", status, value));
    endtask

    initial begin
        // Shipping image in the fallback slot, a jump table stand-in, and a primary page to read
        #1;
        make_image(32'hC0DE_0001, 2000);
        for (int i = 0; i < image.size(); i++)
            flash.memory[24'h800000 + i] = image[i];
        for (int i = image.size(); i < 64 * 1024; i++)
            flash.memory[24'h800000 + i] = 8'hA5;
        for (int i = 0; i < 256; i++)
            flash.memory[24'hFFFF00 + i] = 8'(i ^ 8'h5A);
        for (int i = 0; i < 256; i++)
            flash.memory[24'h012300 + i] = 8'(i * 13 + 1);

        repeat (5) @(posedge ref_clk);
        #(DRIVE_DELAY);
        ref_rst <= 1'b0;
        repeat (3) @(posedge ref_clk);

        if (TIMEOUT_RUN)
            timeout_checks();
        else begin
            unit_checks();
            update_checks();
        end

        check(C_PINS, contentions == 0 && contention_checks > 0,
              $sformatf("%0d contentions", contentions));
        check(C_PINS, edge_errors == 0 && edge_checks > 1000,
              $sformatf("%0d violations in %0d edges", edge_errors, edge_checks));
        check(C_PINS, flash.error_count == 0, $sformatf("%0d flash model errors", flash.error_count));
        report();
    end

    initial begin
        #(400ms);
        $display("FAIL testbench ran past its time limit");
        report();
    end

endmodule

`default_nettype wire
