// Testbench that boots the built flash image through the flash and boot models.
`timescale 1ps/1ps
`default_nettype none

module tb_boot_image;

    // NAMED CHECKS
    localparam MAX_CHECKS = 16;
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

    // LAYOUT
    localparam integer SECTOR = 65536;
    localparam integer PAGE = 256;
    localparam [23:0] SHIPPING_BASE = 24'h800000;
    localparam [23:0] SETTINGS_BASE = 24'hFE0000;
    localparam [23:0] JUMP_PAGE = 24'hFFFF00;
    localparam integer SLOT_BYTES = 8 * 1024 * 1024;
    localparam integer MCLK_PERIOD_PS = 51_546;         // 19.4 MHz

    // FLASH AND BOOT ENGINE
    // The flash is a generic part at 30 pF, and the engine samples 6 ns before its rising edge
    // for its input setup and the board's round trip.
    wire       sck, cs_n, si, si_enable;
    wire [3:0] dq;
    wire       configuring;
    wire [1:0] loaded_image;
    wire [31:0] loaded_id;
    wire [23:0] loaded_address;

    assign dq[0] = si_enable ? si : 1'bz;

    qspi_flash #(.OUTPUT_VALID_NS(9), .OUTPUT_HOLD_NS(1)) flash (.sck(sck), .cs_n(cs_n), .dq(dq));

    boot_model #(.SCK_PERIOD_NS(417), .READ_COMMAND(8'h03), .SEARCH_BYTES(4096),
                 .SAMPLE_LEAD_PS(6000), .JUMP_REQUIRED(1), .CAPTURE_BYTES(SLOT_BYTES))
        boot (.programn(1'b1), .configuring(configuring), .loaded_image(loaded_image),
              .loaded_id(loaded_id), .loaded_address(loaded_address), .sck(sck), .cs_n(cs_n),
              .si(si), .si_enable(si_enable), .so(dq[1]), .dq_in(dq));

    // FILES
    reg [7:0] slot [0:SLOT_BYTES-1];
    integer slot_bytes;
    integer image_bytes;

    task automatic load(input string name, output integer count, input bit into_flash);
        integer fd;
        fd = $fopen(name, "rb");
        count = 0;
        if (fd == 0)
            $display("cannot open %s", name);
        else begin
            if (into_flash)
                count = $fread(flash.memory, fd);
            else
                count = $fread(slot, fd);
            $fclose(fd);
        end
    endtask

    // UPDATE STEPS
    // Erase and program act on the array directly. The controller's own sequence is covered by
    // its unit test and the top-level cases.
    task automatic erase_sector(input integer sector);
        integer i;
        for (i = 0; i < SECTOR; i = i + 1)
            flash.memory[sector * SECTOR + i] = 8'hFF;
    endtask

    task automatic program_page(input integer page);
        integer i;
        for (i = 0; i < PAGE; i = i + 1)
            if (page * PAGE + i < slot_bytes)
                flash.memory[page * PAGE + i] = flash.memory[page * PAGE + i] & slot[page * PAGE + i];
    endtask

    // BOOT
    // With +dump=PREFIX the bytes of each boot's last stream go to PREFIX<n>.bin, from which
    // flow/boot_identity.py names the bitstream that was loaded.
    string dump_prefix;
    integer boots = 0;

    task automatic dump_stream;
        integer fd, i;
        string name;
        name = $sformatf("%s%0d.bin", dump_prefix, boots);
        fd = $fopen(name, "wb");
        if (fd == 0)
            $display("cannot write %s", name);
        else begin
            for (i = 0; i < boot.captured_bytes && i < SLOT_BYTES; i = i + 1)
                $fwrite(fd, "%c", boot.captured[i]);
            $fclose(fd);
        end
        $display("boot %0d: image %0d at %06h, %0d bytes read from the stream start, in %s", boots,
                 loaded_image, loaded_address, boot.captured_bytes, name);
    endtask

    task automatic boot_and_wait;
        boot.power_cycle;
        #(1000);
        wait (!configuring);
        #(100 * 1000);
        boots = boots + 1;
        if (dump_prefix != "")
            dump_stream;
    endtask

    function automatic bit primary_loaded;
        return loaded_image == 2'd1 && loaded_address == 24'h000000 && boot.loaded_read == 8'h6B &&
               boot.loaded_period_ps == MCLK_PERIOD_PS;
    endfunction

    function automatic bit shipping_loaded;
        return loaded_image == 2'd2 && loaded_address == SHIPPING_BASE && boot.loaded_read == 8'h03 &&
               boot.loaded_period_ps == MCLK_PERIOD_PS;
    endfunction

    function automatic string loaded_text;
        return $sformatf("image %0d at %06h, read %02h, MCLK period %0d ps, control %08h, usercode %08h",
                         loaded_image, loaded_address, boot.loaded_read, boot.loaded_period_ps,
                         boot.loaded_control, loaded_id);
    endfunction

    // SCENARIOS
    integer c_files, c_layout, c_primary, c_cut, c_cut_erase, c_complete, c_corrupt, c_jump;
    integer c_clean;

    // The short run, used in CI, has the first two boots and the one without a jump page.
    bit short_run;

    initial begin
        short_run = $test$plusargs("short");
        c_files = check_add("image and slot file loaded");
        c_layout = check_add("slot file at 0, settings sector erased, jump page last");
        c_primary = check_add("good primary boots in quad mode at 19.4 MHz");
        c_cut = check_add("update cut mid-image boots the shipping image");
        c_jump = check_add("fallback needs the jump page");
        c_clean = check_add("boot reads raise no flash error");
        if (!short_run) begin
            c_cut_erase = check_add("update cut in the erases boots the shipping image");
            c_complete = check_add("completed update boots the primary");
            c_corrupt = check_add("flipped configuration bit boots the shipping image");
        end
    end


    string image_name, slot_name;
    integer i, pages, sectors, failures;
    bit ok;

    task automatic scenarios;
        pages = (slot_bytes + PAGE - 1) / PAGE;
        sectors = (slot_bytes + SECTOR - 1) / SECTOR;

        // LAYOUT
        ok = 1;
        for (i = 0; i < slot_bytes; i = i + 1)
            ok &= flash.memory[i] == slot[i];
        check(c_layout, ok, "primary slot differs from the slot file");
        ok = 1;
        for (i = 0; i < SECTOR; i = i + 1)
            ok &= flash.memory[SETTINGS_BASE + i] == 8'hFF;
        check(c_layout, ok, "settings sector not erased");
        check(c_layout, flash.memory[JUMP_PAGE + 16] == 8'hFF && flash.memory[JUMP_PAGE + 18] == 8'hBD,
              "no preamble in the jump page");

        // POWER-UP
        boot_and_wait;
        check(c_primary, primary_loaded(), loaded_text());
        $display("primary loaded after %0d stream bytes", boot.stream_bytes);

        // UPDATE CUT HALFWAY
        // Pages go from the last down to page 0, so the preamble is written last.
        failures = boot.primary_failures;
        for (i = 0; i < sectors; i = i + 1)
            erase_sector(i);
        for (i = pages - 1; i >= pages / 2; i = i - 1)
            program_page(i);
        boot_and_wait;
        check(c_cut, shipping_loaded() && boot.primary_failures == failures + 1, loaded_text());

        if (!short_run) begin
            // UPDATE COMPLETED
            for (i = pages / 2 - 1; i >= 0; i = i - 1)
                program_page(i);
            boot_and_wait;
            check(c_complete, primary_loaded(), loaded_text());

            // UPDATE CUT AFTER THE FIRST ERASE
            erase_sector(0);
            boot_and_wait;
            check(c_cut_erase, shipping_loaded(), loaded_text());
            for (i = pages - 1; i >= 0; i = i - 1)
                program_page(i);
            boot_and_wait;
            check(c_complete, primary_loaded(), loaded_text());

            // CORRUPTED PAGE
            // One bit in the middle of the frames, as a page damaged after its check would be.
            flash.memory[slot_bytes / 2] = flash.memory[slot_bytes / 2] ^ 8'h10;
            boot_and_wait;
            check(c_corrupt, shipping_loaded(), loaded_text());
            flash.memory[slot_bytes / 2] = slot[slot_bytes / 2];
        end

        // NO JUMP PAGE
        // Last, because it erases the jump page
        erase_sector(0);
        for (i = 0; i < PAGE; i = i + 1)
            flash.memory[JUMP_PAGE + i] = 8'hFF;
        boot_and_wait;
        check(c_jump, loaded_image == 2'd0, loaded_text());
        check(c_clean, flash.error_count == 0, $sformatf("%0d flash errors", flash.error_count));
    endtask

    initial begin
        #(1000 * 1000);
        if (!$value$plusargs("dump=%s", dump_prefix))
            dump_prefix = "";
        ok = $value$plusargs("image=%s", image_name) && $value$plusargs("slot=%s", slot_name);
        image_bytes = 0;
        slot_bytes = 0;
        if (ok) begin
            load(image_name, image_bytes, 1);
            load(slot_name, slot_bytes, 0);
        end
        check(c_files, ok && image_bytes > JUMP_PAGE && slot_bytes > PAGE && slot_bytes <= SLOT_BYTES,
              $sformatf("image %0d bytes, slot file %0d bytes", image_bytes, slot_bytes));
        if (image_bytes > JUMP_PAGE && slot_bytes > PAGE)
            scenarios;
        report;
        $finish;
    end

endmodule

`default_nettype wire
