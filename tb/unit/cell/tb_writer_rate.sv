// Testbench for the write rate of one ingress writer when its write grants are scarce.
`timescale 1ns/1ps
`default_nettype none

module tb_writer_rate;

    `include "checks.svh"

    parameter SEED = 1;
    localparam CELLS = 2048;

    // Frames of 16k + 1 bytes need the most write slots. At 1,025 bytes a port brings 65 buffer
    // words every 1,045 byte times, 7.78 M words a second, close to the 7.81 M of the limit.
    localparam LENGTH = 1025;
    localparam WORDS = (LENGTH + 15) / 16;
    localparam real DEMAND = WORDS * 1000.0 / ((LENGTH + 20) * 8.0);   // words a microsecond
    localparam FRAMES = 40;

    reg clk = 1'b0;
    always #5.5556 clk = ~clk;                  // 90 MHz

    // DUT
    reg          rst = 1'b1;
    reg          enable = 1'b0;
    wire         xf_valid;
    wire [71:0]  xf_data;
    wire         xf_pop;
    wire         alloc_req;
    wire [11:0]  alloc_prev;
    wire         alloc_gnt;
    wire [10:0]  alloc_cell;
    wire         wr_req;
    wire [12:0]  wr_addr;
    wire [127:0] wr_data;
    wire         wr_gnt;
    wire         discard_req;
    wire [10:0]  discard_head;
    wire [7:0]   discard_count;
    wire         desc_push;
    wire [107:0] desc_data;
    wire [63:0]  horizon;
    wire         event_valid;
    wire [2:0]   event_code;
    wire [13:0]  event_length;
    wire [5:0]   event_skipped;

    ingress_writer dut (
        .clk(clk), .rst(rst), .enable(enable), .flush(1'b0),
        .xf_valid(xf_valid), .xf_data(xf_data), .xf_pop(xf_pop), .xf_in_reset(1'b0),
        .port_down(1'b0),
        .alloc_req(alloc_req), .alloc_prev(alloc_prev), .alloc_gnt(alloc_gnt),
        .alloc_cell(alloc_cell), .alloc_empty(1'b0),
        .wr_req(wr_req), .wr_addr(wr_addr), .wr_data(wr_data), .wr_gnt(wr_gnt),
        .discard_req(discard_req), .discard_head(discard_head), .discard_count(discard_count),
        .discard_gnt(discard_req),
        .desc_push(desc_push), .desc_data(desc_data), .desc_full(1'b0),
        .horizon(horizon),
        .event_valid(event_valid), .event_code(event_code), .event_length(event_length),
        .event_skipped(event_skipped));

    // CHECKS
    int c_turn, c_random, c_words;
    initial begin
        c_turn = check_add("line rate with each grant 8 cycles after the request");
        c_random = check_add("line rate with grants on one cycle in 8 at random");
        c_words = check_add("every buffer word of every frame written");
    end

    // The FIFO model's head and the grant pattern change DRIVE_DELAY after the edge, as registered
    // outputs would. Verilator lets a process woken by the edge change them before the writer's
    // flip-flops of that edge have sampled them.
    localparam realtime DRIVE_DELAY = 1ns;

    // CROSSING FIFO MODEL
    // The FIFO always holds the next frame, so only the grants limit the writer.
    logic [71:0] xf [$];
    assign xf_valid = xf.size() > 0;
    assign xf_data = xf.size() > 0 ? xf[0] : 72'd0;
    always @(posedge clk)
        if (xf_pop) begin
            #(DRIVE_DELAY);
            if (xf.size() > 0)
                void'(xf.pop_front());
        end

    // ALLOCATOR MODEL
    logic [10:0] next_cell = 0;
    assign alloc_gnt = alloc_req;
    assign alloc_cell = next_cell;
    always @(posedge clk)
        if (!rst && alloc_gnt)
            next_cell <= next_cell + 11'd1;

    // GRANT PATTERNS
    // With eight writers asking, the round robin serves each at most 8 cycles after its request.
    // Random grants on one cycle in eight give the same share without the regular spacing.
    int mode = 0;                               // 0 every cycle, 1 after 8 cycles, 2 random
    int cycle_count = 0;
    int waited = 0;
    bit roll = 1;
    always @(posedge clk) cycle_count++;
    always @(posedge clk) waited <= (wr_req && !wr_gnt) ? waited + 1 : 0;
    always @(negedge clk) roll = ($urandom_range(7) == 0);
    assign wr_gnt = wr_req && (mode == 0 || (mode == 1 && waited >= 7) || (mode == 2 && roll));

    int written = 0;
    always @(posedge clk)
        if (!rst && wr_gnt)
            written++;

    task automatic load_frames(input int count);
        logic [63:0] stamp = 64'd1000;
        for (int f = 0; f < count; f++) begin
            xf.push_back({2'd1, 6'd0, stamp});
            for (int w = 0; w < (LENGTH + 7) / 8; w++)
                xf.push_back({2'd0, 6'd0, {8{8'(f + w)}}});
            xf.push_back({2'd2, 6'd0, 50'd0, 14'(LENGTH)});
            stamp += 64'((LENGTH + 20) * 8);
        end
    endtask

    // Measures the words written a microsecond from the first grant to the last word of the run.
    task automatic measure(input int pattern, input int id, input string name);
        int start, words_before;
        real rate;
        mode = pattern;
        words_before = written;
        load_frames(FRAMES);
        start = cycle_count;
        while (!wr_gnt && cycle_count - start < 1000)
            @(posedge clk);
        start = cycle_count;
        while (written - words_before < FRAMES * WORDS && cycle_count - start < 200000)
            @(posedge clk);
        rate = (written - words_before - 1) * 90.0 / (cycle_count - start);
        $display("%s: %0d words in %0d cycles, %.2f M words/s against %.2f M demanded", name,
                 written - words_before, cycle_count - start, rate, DEMAND);
        check(id, rate >= DEMAND, $sformatf("%.2f M words/s, below the %.2f M of line rate", rate,
                                           DEMAND));
        check(c_words, written - words_before == FRAMES * WORDS,
              $sformatf("%0d words written, %0d sent", written - words_before, FRAMES * WORDS));
        #(DRIVE_DELAY);
        mode = 0;
        repeat (50) @(negedge clk);
    endtask

    initial begin
        void'($urandom(SEED));
        repeat (5) @(negedge clk);
        rst = 1'b0;
        enable = 1'b1;
        repeat (5) @(negedge clk);

        measure(1, c_turn, "grants after 8 cycles");
        measure(2, c_random, "random grants");
        report();
    end

endmodule

`default_nettype wire
