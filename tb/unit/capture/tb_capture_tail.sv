// Testbench for the receive clock edges a capture port needs after a frame's last byte, and after
// its SFD for the frame to reach the crossing FIFO at all.
`timescale 1ns/1ps
`default_nettype none

module tb_capture_tail;

    parameter integer EXPECTED_TAIL = 6;    // fewest RXC cycles after the last byte that keep a frame
    parameter integer EXPECTED_SFD = 4;     // fewest RXC rising edges after the SFD that pass its start word
    parameter integer FRAME_LENGTH = 64;
    parameter integer SEED = 1;

    localparam integer MAX_TAIL = 10;
    localparam integer MAX_SFD = 8;
    localparam integer FRAME_WORDS = (FRAME_LENGTH + 7) / 8;

    // CLOCKS
    reg ref_clk = 1'b0;
    reg cell_clk = 1'b0;

    always #4.0 ref_clk = ~ref_clk;
    always #5.5555555 cell_clk = ~cell_clk;

    // PINS
    // RXC is driven cycle by cycle, so the testbench decides exactly which edges happen.
    reg       rxc = 1'b0;
    reg [3:0] rxd = 4'd0;
    reg       rx_ctl = 1'b0;
    real      last_rise = 0.0;

    // One RXC period. The PHY's internal delay is on, so each nibble and RX_CTL level is
    // centred on its edge, 2 ns either side.
    task pin_cycle(input [7:0] data, input dv);
        begin
            rxd = data[3:0];
            rx_ctl = dv;
            #2.0;
            rxc = 1'b1;
            last_rise = $realtime;
            #2.0;
            rxd = data[7:4];
            rx_ctl = dv;
            #2.0;
            rxc = 1'b0;
            #2.0;
        end
    endtask

    task idle(input integer cycles);
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                pin_cycle(8'h00, 1'b0);
        end
    endtask

    // DUT, PIN LOGIC AND TIME BASE
    reg  ref_rst = 1'b1;
    reg  cell_rst = 1'b1;
    reg  rx_rst_in = 1'b1;

    // A reset released after a clock edge is released DRIVE_DELAY after it, as from a register,
    // because Verilator lets a process woken by the edge change it before the flip-flops of that
    // edge have sampled it.
    localparam realtime DRIVE_DELAY = 1ns;

    wire xf_valid;
    wire xf_pop = xf_valid;
    wire [71:0] xf_data;
    wire xf_in_reset;
    wire port_down;
    wire [63:0] time_hold;
    wire time_toggle;
    wire [63:0] time_now;
    wire [31:0] time_rdata;
    wire [3:0] rxd_rise, rxd_fall;
    wire ctl_rise, ctl_fall;
    wire delay_cflag;

    time_base time_base (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .pps_in(1'b0), .time_hold(time_hold),
        .time_toggle(time_toggle), .time_now(time_now), .lb_req(1'b0), .lb_we(1'b0),
        .lb_addr(12'd0), .lb_wdata(32'd0), .lb_rdata(time_rdata));

    rgmii_rx_io #(.DELAY(0)) pins (
        .rx_clk(rxc), .rxd(rxd), .rx_ctl(rx_ctl), .rxd_rise(rxd_rise), .rxd_fall(rxd_fall),
        .ctl_rise(ctl_rise), .ctl_fall(ctl_fall), .ref_clk(ref_clk), .delay_loadn(1'b1),
        .delay_move(1'b0), .delay_direction(1'b0), .delay_cflag(delay_cflag));

    capture_port #(.PORT(0)) dut (
        .rx_clk(rxc), .rx_rst_in(rx_rst_in), .rxd_rise(rxd_rise), .rxd_fall(rxd_fall),
        .ctl_rise(ctl_rise), .ctl_fall(ctl_fall), .time_hold(time_hold),
        .time_toggle(time_toggle), .cell_clk(cell_clk), .cell_rst(cell_rst),
        .port_reset_req(1'b0), .xf_pop(xf_pop), .xf_valid(xf_valid), .xf_data(xf_data),
        .xf_in_reset(xf_in_reset), .port_down(port_down));

    // FRAME
    reg [7:0] frame [0:FRAME_LENGTH-1];

    task build_frame;
        integer i, b;
        reg [31:0] crc;
        begin
            crc = 32'hFFFF_FFFF;
            for (i = 0; i < FRAME_LENGTH - 4; i = i + 1) begin
                frame[i] = $urandom;
                for (b = 0; b < 8; b = b + 1)
                    crc = (crc[0] ^ frame[i][b]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
            end
            crc = ~crc;
            for (i = 0; i < 4; i = i + 1)
                frame[FRAME_LENGTH - 4 + i] = crc[8*i +: 8];
        end
    endtask

    // CONSUMER
    // Outcome of the frame at the crossing FIFO output
    localparam integer O_NONE = 0, O_GOOD = 1, O_CUT = 2, O_BAD_END = 3, O_INTERRUPTED = 4;

    integer   in_frame = 0;
    integer   data_words = 0;
    integer   outcome = O_NONE;
    reg [7:0] received [0:8*FRAME_WORDS-1];
    reg [63:0] end_payload = 64'd0;
    real      end_time = 0.0;
    real      down_time = 0.0;
    real      reset_time = 0.0;

    function bit bytes_match;
        integer i;
        begin
            bytes_match = 1'b1;
            for (i = 0; i < FRAME_LENGTH; i = i + 1)
                if (received[i] !== frame[i])
                    bytes_match = 1'b0;
        end
    endfunction

    task take_word(input [71:0] word);
        integer i;
        begin
            case (word[71:70])
                2'd1: begin
                    if (in_frame != 0)
                        outcome = O_INTERRUPTED;
                    in_frame = 1;
                    data_words = 0;
                end
                2'd0:
                    if (in_frame != 0) begin
                        for (i = 0; i < 8; i = i + 1)
                            if (data_words < FRAME_WORDS)
                                received[8 * data_words + i] = word[8*i +: 8];
                        data_words = data_words + 1;
                    end
                2'd2:
                    if (in_frame != 0) begin
                        end_payload = word[63:0];
                        end_time = $realtime;
                        outcome = (word[19:16] == 4'd0 && word[13:0] == FRAME_LENGTH
                                   && data_words == FRAME_WORDS && bytes_match()) ? O_GOOD : O_BAD_END;
                        in_frame = 0;
                    end
                default:
                    if (in_frame != 0) begin
                        outcome = O_INTERRUPTED;
                        in_frame = 0;
                    end
            endcase
        end
    endtask

    always @(posedge cell_clk)
        if (xf_pop)
            take_word(xf_data);

    // The unit reset after the drain is where a frame without its end word is lost
    always @(posedge xf_in_reset) begin
        reset_time = $realtime;
        if (in_frame != 0 && outcome == O_NONE)
            outcome = O_CUT;
        in_frame = 0;
    end

    always @(posedge port_down)
        down_time = $realtime;

    // CHECKS
    integer passed = 0;
    integer failed = 0;

    task check(input bit ok, input string what);
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("ERROR at %.1f ns: %0s", $realtime, what);
            end
        end
    endtask

    function string outcome_name(input integer code);
        case (code)
            O_NONE:        outcome_name = "no frame";
            O_GOOD:        outcome_name = "good";
            O_CUT:         outcome_name = "cut";
            O_BAD_END:     outcome_name = "bad end word";
            default:       outcome_name = "interrupted";
        endcase
    endfunction

    // SCENARIO
    // Each trial starts from a fresh board and cell reset with RXC running, sends the preamble, the
    // SFD and `bytes` frame bytes, gives exactly `tail` more RXC cycles with RX_DV low and stops RXC
    // low. The first of those cycles is the one whose rising edge samples RX_DV low. With no frame
    // byte and no tail, RXC stops after the falling edge that carries the SFD's high nibble, and
    // `bytes` counts the rising edges after it.
    integer tail, edges, i, seed;
    integer results [1:MAX_TAIL];
    integer boundary;
    real    stop_time;

    task trial(input integer bytes, input integer tail_cycles, input string name);
        begin
            rx_rst_in = 1'b1;
            cell_rst = 1'b1;
            idle(8);
            @(posedge cell_clk);
            #(DRIVE_DELAY);
            cell_rst <= 1'b0;
            rx_rst_in = 1'b0;
            idle(300);
            check(dut.time_valid && !port_down && !xf_in_reset,
                  $sformatf("%0s: port not ready after reset", name));

            in_frame = 0;
            outcome = O_NONE;
            data_words = 0;
            end_time = 0.0;
            down_time = 0.0;
            reset_time = 0.0;
            build_frame;

            for (i = 0; i < 7; i = i + 1)
                pin_cycle(8'h55, 1'b1);
            pin_cycle(8'hD5, 1'b1);
            for (i = 0; i < bytes; i = i + 1)
                pin_cycle(frame[i], 1'b1);
            idle(tail_cycles);
            stop_time = last_rise;

            // The port goes down, drains and is reset as a unit
            fork : wait_reset
                wait (reset_time > 0.0);
                #20000.0;
            join_any
            disable wait_reset;
            check(down_time > stop_time && reset_time > down_time,
                  $sformatf("%0s: no down and unit reset within 20 us of the stop", name));

            // Times from the last RXC rising edge
            $display("%0s: %-8s %0d data words, %0s, down at %5.1f ns, unit reset at %6.1f ns", name,
                     outcome_name(outcome), data_words,
                     end_time > 0.0 ? $sformatf("end word (status %0d, length %0d) at %4.1f ns", end_payload[19:16],
                                                end_payload[13:0], end_time - stop_time) : "no end word",
                     down_time - stop_time, reset_time - stop_time);
            end_payload = 64'd0;
        end
    endtask

    initial begin
        seed = SEED;
        seed = $urandom(seed);
        repeat (4) @(posedge ref_clk);
        #(DRIVE_DELAY);
        ref_rst = 1'b0;

        // RXC cycles after a good frame's last byte
        for (tail = 1; tail <= MAX_TAIL; tail = tail + 1) begin
            trial(FRAME_LENGTH, tail, $sformatf("tail %2d", tail));
            results[tail] = outcome;
            check(outcome == (tail >= EXPECTED_TAIL ? O_GOOD : O_CUT),
                  $sformatf("tail %0d: %0s, expected %0s", tail, outcome_name(outcome),
                            tail >= EXPECTED_TAIL ? "good" : "cut"));
        end

        // Fewest tail cycles from which every longer tail also keeps the frame
        boundary = MAX_TAIL + 1;
        for (tail = MAX_TAIL; tail >= 1 && results[tail] == O_GOOD; tail = tail - 1)
            boundary = tail;
        $display("frame kept from %0d RXC cycles after its last byte, expected %0d", boundary, EXPECTED_TAIL);
        check(boundary == EXPECTED_TAIL, $sformatf("boundary %0d, expected %0d", boundary, EXPECTED_TAIL));

        // RXC rising edges after the SFD: below the figure the start word never reaches the
        // crossing FIFO, so the writer sees no frame; from it on the frame is cut and counted.
        boundary = -1;
        for (edges = 0; edges <= MAX_SFD; edges = edges + 1) begin
            trial(edges, 0, $sformatf("sfd %2d", edges));
            if (boundary < 0 && outcome != O_NONE)
                boundary = edges;
            check(outcome == (edges >= EXPECTED_SFD ? O_CUT : O_NONE),
                  $sformatf("sfd %0d: %0s, expected %0s", edges, outcome_name(outcome),
                            edges >= EXPECTED_SFD ? "cut" : "no frame"));
        end
        $display("start word passed from %0d RXC rising edges after the SFD, expected %0d", boundary,
                 EXPECTED_SFD);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "capture tail checks failed");
        $finish;
    end

    initial begin
        #2ms;
        $display("ERROR: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "capture tail testbench timed out");
    end

endmodule

`default_nettype wire
