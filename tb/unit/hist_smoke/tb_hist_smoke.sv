// Smoke test of hist_unit against a bin-by-bin model: random events, freeze, clear and load.
`timescale 1ns/1ps
`default_nettype none

module tb_hist_smoke;

    reg clk = 1'b0;
    always #5.555 clk = ~clk;

    reg         rst = 1'b1;
    reg  [7:0]  event_valid = 8'd0;
    reg  [7:0]  event_interval_valid = 8'd0;
    reg  [63:0] event_length_bin = 64'd0;
    reg  [63:0] event_interval_bin = 64'd0;
    reg         freeze = 1'b0;
    reg         rewrite = 1'b0;
    reg  [34:0] rewrite_value = 35'd0;
    wire        busy;
    wire        ready;
    reg         lb_req = 1'b0;
    reg         lb_we = 1'b0;
    reg  [11:0] lb_addr = 12'd0;
    reg  [31:0] lb_wdata = 32'd0;
    wire [31:0] lb_rdata;

    hist_unit dut (
        .clk(clk), .rst(rst),
        .event_valid(event_valid), .event_interval_valid(event_interval_valid),
        .event_length_bin(event_length_bin), .event_interval_bin(event_interval_bin),
        .freeze(freeze), .rewrite(rewrite), .rewrite_value(rewrite_value),
        .busy(busy), .ready(ready),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata), .lb_rdata(lb_rdata));

    // MODEL
    localparam [34:0] TOP = {35{1'b1}};
    reg [34:0] live [0:15][0:255];
    reg [34:0] frozen [0:15][0:255];
    reg [15:0] live_flag = 16'd0;
    reg [15:0] frozen_flag = 16'd0;
    integer passed = 0, failed = 0;

    task automatic count_event(input integer h, input integer b);
        if (live[h][b] == TOP)
            live_flag[h] = 1'b1;
        else
            live[h][b] = live[h][b] + 35'd1;
    endtask

    // STIMULUS
    integer next_event [0:7];
    integer cycle = 0;
    integer events_on = 1;
    integer hot_bins = 0;
    integer length_bin, interval_bin, n, h, b;
    reg     do_freeze = 1'b0, do_rewrite = 1'b0;
    reg [34:0] do_value = 35'd0;

    // Drives one cycle of the ports and keeps the model in step with it.
    task automatic step;
        event_valid <= 8'd0;
        event_interval_valid <= 8'd0;
        freeze <= do_freeze;
        rewrite <= do_rewrite;
        rewrite_value <= do_value;
        // A strobe is taken only while busy is low
        if ((do_freeze || do_rewrite) && !busy && ready) begin
            if (do_freeze)
                for (h = 0; h < 16; h = h + 1) begin
                    for (b = 0; b < 256; b = b + 1)
                        frozen[h][b] = live[h][b];
                    frozen_flag[h] = live_flag[h];
                end
            if (do_rewrite)
                for (h = 0; h < 16; h = h + 1) begin
                    for (b = 0; b < 256; b = b + 1)
                        live[h][b] = ((h % 2) ? b < 170 : b < 214) ? do_value : 35'd0;
                    live_flag[h] = 1'b0;
                end
        end
        do_freeze = 1'b0;
        do_rewrite = 1'b0;
        for (n = 0; n < 8; n = n + 1)
            if (events_on != 0 && cycle >= next_event[n]) begin
                next_event[n] = cycle + 10 + (($urandom % 4 == 0) ? 0 : $urandom % 80);
                length_bin = hot_bins != 0 ? $urandom % 3 : $urandom % 214;
                interval_bin = hot_bins != 0 ? $urandom % 2 : $urandom % 170;
                event_valid[n] <= 1'b1;
                event_length_bin[8*n +: 8] <= length_bin[7:0];
                event_interval_bin[8*n +: 8] <= interval_bin[7:0];
                if ($urandom % 8 != 0) begin
                    event_interval_valid[n] <= 1'b1;
                    count_event(2 * n + 1, interval_bin);
                end
                count_event(2 * n, length_bin);
            end
        @(posedge clk);
        #1;
        cycle = cycle + 1;
    endtask

    task automatic check(input [255:0] what, input [31:0] got, input [31:0] want);
        if (got === want)
            passed = passed + 1;
        else begin
            failed = failed + 1;
            if (failed < 20)
                $display("FAIL %0s: read %h, expected %h", what, got, want);
        end
    endtask

    // One local-bus access, answered four cycles after lb_req; events go on meanwhile.
    task automatic access(input we, input [11:0] address, input [31:0] data, output [31:0] answer);
        integer i;
        lb_req <= 1'b1;
        lb_we <= we;
        lb_addr <= address;
        lb_wdata <= data;
        step;
        lb_req <= 1'b0;
        for (i = 0; i < 3; i = i + 1)
            step;
        answer = lb_rdata;
        step;
        if (lb_rdata !== answer) begin
            failed = failed + 1;
            $display("FAIL read data of %h not held a second cycle", address);
        end
    endtask

    // Busy must fall within the specified 4,096 cycles of the strobe
    task automatic wait_idle(input integer since);
        while (busy && cycle - since < 4096) step;
        if (busy) begin
            $display("FAIL busy still high 4,096 cycles after the strobe");
            $display("%0d passed, %0d failed", passed, failed + 1);
            $finish;
        end
        step;
    endtask

    task automatic compare_all(input [255:0] what);
        reg [31:0] value;
        integer hh, bb;
        for (hh = 0; hh < 16; hh = hh + 1) begin
            access(1'b1, 12'h000, hh, value);
            for (bb = 0; bb < 256; bb = bb + 1) begin
                access(1'b0, 12'h800 + 8 * bb, 0, value);
                check(what, value, frozen[hh][bb][31:0]);
                if (value !== frozen[hh][bb][31:0] && failed < 20)
                    $display("  histogram %0d bin %0d low", hh, bb);
                access(1'b0, 12'h804 + 8 * bb, 0, value);
                check(what, value, {29'd0, frozen[hh][bb][34:32]});
            end
        end
        access(1'b0, 12'h004, 0, value);
        check("flags", value, {live_flag, frozen_flag});
    endtask

    task automatic strobe(input f, input r, input [34:0] v);
        do_freeze = f;
        do_rewrite = r;
        do_value = v;
        step;
        if (!busy) begin
            failed = failed + 1;
            $display("FAIL busy low in the cycle after a strobe");
        end
    endtask

    reg [31:0] value;
    integer round, start, missed;
    initial begin
        for (h = 0; h < 16; h = h + 1)
            for (b = 0; b < 256; b = b + 1) begin
                live[h][b] = 35'd0;
                frozen[h][b] = 35'd0;
            end
        for (n = 0; n < 8; n = n + 1)
            next_event[n] = 0;
        repeat (4) @(posedge clk);
        #1;
        rst <= 1'b0;
        events_on = 0;
        start = cycle;
        // Events while the bins are cleared are counted in HIST_MISSED and nowhere else
        missed = 0;
        while (!ready) begin
            value = $urandom;
            event_valid <= value[7:0];
            event_length_bin <= 64'd0;
            event_interval_valid <= 8'hFF;
            missed = missed + $countones(value[7:0]);
            @(posedge clk);
            #1;
            cycle = cycle + 1;
        end
        event_valid <= 8'd0;
        check("ready after 512 cycles", cycle - start, 512);
        step;
        access(1'b0, 12'h010, 0, value);
        check("layout", value, 32'h4849_0001);
        access(1'b0, 12'h00C, 0, value);
        check("missed", value, missed);
        compare_all("bin after reset");

        events_on = 1;
        for (round = 0; round < 6; round = round + 1) begin
            hot_bins = round % 2;
            repeat (3000) step;
            case (round)
                0: strobe(1'b1, 1'b0, 35'd0);
                1: strobe(1'b1, 1'b1, 35'd0);
                2: strobe(1'b1, 1'b1, TOP - 35'd2);
                3: strobe(1'b1, 1'b0, 35'd0);
                4: strobe(1'b0, 1'b1, 35'h4_0000_0005);
                default: strobe(1'b1, 1'b1, 35'd7);
            endcase
            start = cycle;
            // a second strobe while busy must be ignored
            repeat (20) step;
            strobe(1'b1, 1'b1, 35'd99);
            wait_idle(start);
            $display("round %0d: busy for %0d cycles", round, cycle - start);
            compare_all("bin");
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
