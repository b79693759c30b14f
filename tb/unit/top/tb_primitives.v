// Self-checking test of the ECP5 primitive models used by massicot_top.
`timescale 1ps/1ps
`default_nettype none

module tb_primitives;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    // REFERENCE CLOCK
    reg ref_clk = 1'b0;
    always #4000 ref_clk = ~ref_clk;

    // CLOCK TREE UNDER TEST
    wire link_clkop;
    wire link_lock;
    wire cell_clk;
    wire cell_lock;
    wire eclk_left;
    wire eclk_bridge;
    wire sclk;
    reg  eclk_stop = 1'b0;
    reg  bridge_select = 1'b0;

    // Controls set after a clock edge change DRIVE_DELAY after it, as from a register, so that
    // neither simulator can order them against the flip-flops or the clock select of that edge.
    localparam DRIVE_DELAY = 1000;

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .FEEDBK_PATH("CLKOP")
    ) link_pll (
        .CLKI(ref_clk), .CLKFB(link_clkop),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(link_clkop), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(link_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(25), .CLKFB_DIV(18), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .FEEDBK_PATH("CLKOP")
    ) cell_pll (
        .CLKI(ref_clk), .CLKFB(cell_clk),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(cell_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(cell_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    ECLKSYNCB left_sync (.ECLKI(link_clkop), .STOP(eclk_stop), .ECLKO(eclk_left));
    ECLKBRIDGECS bridge (.CLK0(link_clkop), .CLK1(ref_clk), .SEL(bridge_select), .ECSOUT(eclk_bridge));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk_left), .RST(~link_lock), .ALIGNWD(1'b0), .CDIVX(sclk));

    // PERIOD MEASUREMENT
    task measure(input integer which, input integer cycles, output real period);
        realtime first;
        integer  count;
        begin
            count = 0;
            first = 0.0;
            while (count <= cycles) begin
                case (which)
                    0: @(posedge link_clkop);
                    1: @(posedge cell_clk);
                    2: @(posedge sclk);
                    default: @(posedge eclk_bridge);
                endcase
                if (count == 0)
                    first = $realtime;
                count = count + 1;
            end
            period = ($realtime - first) / cycles;
        end
    endtask

    // GEARBOX STIMULUS
    // Each SCLK cycle presents the next nibble of a fixed sequence in D0..D3.
    localparam integer WORDS = 32;
    reg  [3:0] nibble [0:WORDS-1];
    reg  [3:0] gear_word = 4'd0;
    integer    gear_index = 0;
    reg        gear_run = 1'b0;
    wire       gear_q;

    always @(posedge sclk)
        if (gear_run) begin
            gear_word <= nibble[gear_index % WORDS];
            gear_index <= gear_index + 1;
        end

    ODDRX2F gear (
        .D0(gear_word[0]), .D1(gear_word[1]), .D2(gear_word[2]), .D3(gear_word[3]),
        .SCLK(sclk), .ECLK(eclk_left), .RST(~gear_run), .Q(gear_q)
    );

    // The line is sampled a quarter ECLK period after every edge, the middle of a bit time.
    localparam integer BITS = 4 * WORDS * 3;
    reg     serial [0:BITS-1];
    reg     serial_rising [0:BITS-1];
    integer serial_count = 0;
    reg     sampling = 1'b0;

    always @(eclk_left)
        if (sampling && serial_count < BITS) begin : sample_bit
            reg edge_rising;
            edge_rising = eclk_left;
            #833;
            serial[serial_count] = gear_q;
            serial_rising[serial_count] = edge_rising;
            serial_count = serial_count + 1;
        end

    // Finds the expected stream in the samples and reports where it starts.
    task find_stream(output integer offset, output integer first_word);
        integer start;
        integer word_start;
        integer bit_index;
        integer matched;
        begin
            offset = -1;
            first_word = -1;
            for (start = 0; start < 4 * WORDS && offset < 0; start = start + 1)
                for (word_start = 0; word_start < WORDS && offset < 0; word_start = word_start + 1) begin
                    matched = 1;
                    for (bit_index = 0; bit_index < 4 * 2 * WORDS && matched; bit_index = bit_index + 1)
                        if (serial[start + bit_index] !==
                            nibble[(word_start + bit_index / 4) % WORDS][bit_index % 4])
                            matched = 0;
                    if (matched) begin
                        offset = start;
                        first_word = word_start;
                    end
                end
        end
    endtask

    // INPUT DDR STIMULUS
    // Data changes a quarter period after each RXC edge, as from a PHY with internal delay.
    reg        rx_clk = 1'b0;
    reg        rx_data = 1'b0;
    reg        rx_run = 1'b0;
    integer    rx_bit = 0;
    reg [63:0] rx_pattern = 64'hC3A5_0F96_5A3C_E718;
    wire       rx_q0;
    wire       rx_q1;
    wire       rx_delayed;

    always #4000 rx_clk = ~rx_clk;

    always @(rx_clk)
        if (rx_run) begin
            #2000;
            rx_data = rx_pattern[rx_bit % 64];
            rx_bit = rx_bit + 1;
        end

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(8)) rx_delay (.A(rx_data), .Z(rx_delayed));

    // ADJUSTABLE DELAY
    reg  step_loadn = 1'b1;
    reg  step_move = 1'b0;
    reg  step_direction = 1'b0;
    wire adjusted;
    wire adjusted_flag;
    wire top_flag;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(8)) adjustable (
        .A(rx_data), .LOADN(step_loadn), .MOVE(step_move), .DIRECTION(step_direction), .Z(adjusted),
        .CFLAG(adjusted_flag)
    );
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(126)) near_top (
        .A(rx_data), .LOADN(step_loadn), .MOVE(step_move), .DIRECTION(step_direction), .Z(),
        .CFLAG(top_flag)
    );

    // One step as rx_delay_ctrl makes it: DIRECTION a cycle ahead, MOVE high 32 ns, 88 ns low
    task step(input direction);
        begin
            step_direction = direction;
            #8000 step_move = 1'b1;
            #32000 step_move = 1'b0;
            #88000;
        end
    endtask

    task adjusted_delay(output realtime seen);
        realtime start;
        begin
            @(posedge rx_data or negedge rx_data);
            start = $realtime;
            @(posedge adjusted or negedge adjusted);
            seen = $realtime - start;
        end
    endtask
    IDDRX1F rx_ddr (.D(rx_delayed), .SCLK(rx_clk), .RST(1'b0), .Q0(rx_q0), .Q1(rx_q1));

    // OUTPUT DDR STIMULUS
    reg  tx_d0 = 1'b0;
    reg  tx_d1 = 1'b0;
    wire tx_q;
    ODDRX1F tx_ddr (.D0(tx_d0), .D1(tx_d1), .SCLK(ref_clk), .RST(1'b0), .Q(tx_q));

    // SEQUENCE
    real    period;
    integer offset;
    integer first_word;
    integer index;
    integer pairs_good;
    integer pair_index;
    realtime delay_seen;
    realtime edge_time;
    reg     previous_q1;

    initial begin
        for (index = 0; index < WORDS; index = index + 1)
            nibble[index] = (index * 7 + 3) ^ (index >> 2);
        nibble[5] = 4'b0001;
        nibble[6] = 4'b1000;

        // PLL lock and rates
        #2000000;
        check(link_lock === 1'b1, "link PLL locks");
        check(cell_lock === 1'b1, "cell PLL locks");
        measure(0, 300, period);
        check(period > 3332.0 && period < 3334.7, "link PLL gives 300 MHz");
        measure(1, 100, period);
        check(period > 11109.0 && period < 11113.0, "cell PLL gives 90 MHz");
        measure(2, 150, period);
        check(period > 6665.0 && period < 6668.4, "CLKDIVF gives 150 MHz");
        measure(3, 150, period);
        check(period > 3332.0 && period < 3334.7, "bridge passes CLK0");
        #(DRIVE_DELAY);
        bridge_select = 1'b1;
        measure(3, 20, period);
        check(period > 7999.0 && period < 8001.0, "bridge selects CLK1");
        #(DRIVE_DELAY);
        bridge_select = 1'b0;

        // Gearbox order
        @(posedge sclk);
        #(DRIVE_DELAY);
        gear_run = 1'b1;
        repeat (4) @(posedge sclk);
        sampling = 1'b1;
        wait (serial_count == BITS);
        sampling = 1'b0;
        find_stream(offset, first_word);
        check(offset >= 0, "ODDRX2F sends D0, D1, D2, D3 in order");
        check(offset >= 0 && serial_rising[offset] === 1'b1, "ODDRX2F starts a word on a rising ECLK edge");

        // Edge clock stop
        eclk_stop = 1'b1;
        repeat (3) @(posedge ref_clk);
        edge_time = $realtime;
        @(posedge ref_clk);
        check(eclk_left === 1'b0, "ECLKSYNCB holds the clock low when stopped");
        fork
            begin @(posedge eclk_left); edge_time = -1.0; end
            #20000;
        join_any
        disable fork;
        check(edge_time >= 0.0, "ECLKSYNCB gives no edge when stopped");
        #(DRIVE_DELAY);
        eclk_stop = 1'b0;

        // Input DDR: Q0 is the rising-edge bit, Q1 the falling-edge bit after it
        @(posedge rx_clk);
        rx_run = 1'b1;
        pairs_good = 0;
        repeat (6) @(posedge rx_clk);
        for (pair_index = 0; pair_index < 24; pair_index = pair_index + 1) begin
            @(posedge rx_clk);
            #100;
            // The newest bit is still in the rising-edge register, so the visible pair is the
            // rising-edge bit before it and the falling-edge bit after that one.
            if (rx_q0 === rx_pattern[(rx_bit - 3) % 64] && rx_q1 === rx_pattern[(rx_bit - 2) % 64])
                pairs_good = pairs_good + 1;
        end
        check(pairs_good == 24, "IDDRX1F gives Q0 rising, Q1 falling");

        // Input delay
        @(posedge rx_data or negedge rx_data);
        edge_time = $realtime;
        @(posedge rx_delayed or negedge rx_delayed);
        delay_seen = $realtime - edge_time;
        check(delay_seen > 199.0 && delay_seen < 201.0, "DELAYG delays by DEL_VALUE taps");

        // Adjustable delay
        adjusted_delay(delay_seen);
        check(delay_seen > 199.0 && delay_seen < 201.0, "DELAYF starts at DEL_VALUE taps");
        check(adjusted_flag === 1'b0 && top_flag === 1'b0, "DELAYF CFLAG low inside the range");
        step(1'b0);
        step(1'b0);
        adjusted_delay(delay_seen);
        check(delay_seen > 249.0 && delay_seen < 251.0, "DELAYF DIRECTION 0 adds a tap a MOVE");
        check(top_flag === 1'b1, "DELAYF CFLAG high at tap 127 moving up");
        step(1'b1);
        step(1'b1);
        step(1'b1);
        adjusted_delay(delay_seen);
        check(delay_seen > 174.0 && delay_seen < 176.0, "DELAYF DIRECTION 1 removes a tap a MOVE");
        step_loadn = 1'b0;
        #8000 step_loadn = 1'b1;
        adjusted_delay(delay_seen);
        check(delay_seen > 199.0 && delay_seen < 201.0, "DELAYF LOADN low returns to DEL_VALUE");
        check(adjustable.violations == 0 && near_top.violations == 0, "DELAYF control timing kept");

        // Output DDR order
        @(negedge ref_clk);
        tx_d0 = 1'b1;
        tx_d1 = 1'b0;
        @(posedge ref_clk);
        #1000;
        check(tx_q === 1'b1, "ODDRX1F sends D0 after the rising edge");
        @(negedge ref_clk);
        #1000;
        check(tx_q === 1'b0, "ODDRX1F sends D1 after the falling edge");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "primitive model test failed");
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "primitive model test timed out");
    end

endmodule

`default_nettype wire
