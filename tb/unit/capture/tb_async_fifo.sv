// Testbench for async_fifo on two unrelated clocks with one-sided resets in mid-traffic.
`timescale 1ps/1ps
`default_nettype none

module tb_async_fifo;

    parameter DEPTH_LOG2 = 4;
    parameter WIDTH = 72;
    parameter WR_HALF = 4000;       // even, so write edges never meet read edges
    parameter RD_HALF = 5556;
    parameter CYCLES = 200000;
    parameter OUTPUT_REGISTER = 0;
    parameter COUNT_STAGE = 0;

    localparam integer CAPACITY = (1 << DEPTH_LOG2) + 2 + OUTPUT_REGISTER;

    localparam DEPTH = 1 << DEPTH_LOG2;

    // CLOCKS
    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    always #(WR_HALF) wr_clk = ~wr_clk;
    initial begin
        #1;
        forever #(RD_HALF) rd_clk = ~rd_clk;
    end

    // DUT
    reg              wr_rst = 1'b0;
    reg              rd_rst = 1'b0;
    reg              wr_en = 1'b0;
    reg              rd_en = 1'b0;
    reg  [WIDTH-1:0] wr_data = 0;
    wire [DEPTH_LOG2:0] wr_free;
    wire [DEPTH_LOG2:0] rd_count;
    wire [WIDTH-1:0] rd_data;
    wire             rd_valid;
    wire             wr_in_reset;
    wire             rd_in_reset;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .OUTPUT_REGISTER(OUTPUT_REGISTER),
                 .COUNT_STAGE(COUNT_STAGE)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(wr_data),
        .wr_free(wr_free), .wr_in_reset(wr_in_reset),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(rd_data),
        .rd_valid(rd_valid), .rd_count(rd_count), .rd_in_reset(rd_in_reset));

    // CHECK BOOKKEEPING
    localparam NCHECK = 10;
    integer runs [0:NCHECK-1];
    integer errors [0:NCHECK-1];
    reg [8*40-1:0] check_name [0:NCHECK-1];
    localparam C_ORDER = 0, C_UNDERFLOW = 1, C_HELD = 2, C_WR_FREE = 3, C_RD_COUNT = 4,
               C_FULL = 5, C_DRAIN = 6, C_FIRST_PUSH = 7, C_FIRST_POP = 8, C_EMPTY_AFTER_RESET = 9;
    integer k;
    initial begin
        for (k = 0; k < NCHECK; k = k + 1) begin
            runs[k] = 0;
            errors[k] = 0;
        end
        check_name[C_ORDER] = "order and data";
        check_name[C_UNDERFLOW] = "no word without a push";
        check_name[C_HELD] = "held side accepts nothing";
        check_name[C_WR_FREE] = "wr_free never overstates";
        check_name[C_RD_COUNT] = "rd_count never overstates";
        check_name[C_FULL] = "holds exactly its capacity";
        check_name[C_DRAIN] = "drains completely";
        check_name[C_FIRST_PUSH] = "push in first cycle after release";
        check_name[C_FIRST_POP] = "pop in first cycle after release";
        check_name[C_EMPTY_AFTER_RESET] = "only new words after unit reset";
    end

    task check(input integer id, input reg ok, input [8*60-1:0] what);
        begin
            runs[id] = runs[id] + 1;
            if (!ok) begin
                errors[id] = errors[id] + 1;
                if (errors[id] <= 5)
                    $display("ERROR at %0t: %0s: %0s", $time, check_name[id], what);
            end
        end
    endtask

    // SCOREBOARD
    reg [WIDTH-1:0] expected [0:65535];
    integer head = 0;
    integer tail = 0;
    integer pushes = 0;
    integer pops = 0;

    // A side is held at once by its own reset and within three of its own edges of the other
    // side's. Words taken in between are lost with the rest when both sides are held.
    integer wr_edges_in_rd_reset = 0;
    integer rd_edges_in_wr_reset = 0;
    integer wr_edges_since_reset = 100;

    always @(posedge (wr_in_reset && rd_in_reset))
        head = tail;

    always @(posedge wr_clk) begin
        wr_edges_in_rd_reset = (rd_rst || dut.write_hold.other_reset_caught) ? wr_edges_in_rd_reset + 1 : 0;
        wr_edges_since_reset = (wr_rst || rd_rst) ? 0 : wr_edges_since_reset + 1;
        if (wr_rst || wr_edges_in_rd_reset > 3)
            check(C_HELD, wr_in_reset, "write side not held by a reset");
        if (!wr_in_reset && !rd_in_reset && wr_edges_since_reset > 3)
            check(C_WR_FREE, wr_free + (tail - head) <= DEPTH + rd_valid + dut.mid_valid
                                        + (OUTPUT_REGISTER != 0 && dut.array_valid), "wr_free above true room");
        if (wr_in_reset)
            check(C_HELD, wr_free == 0, "wr_free nonzero in reset");
        if (wr_en && !wr_in_reset && wr_free != 0) begin
            expected[tail[15:0]] = wr_data;
            tail = tail + 1;
            pushes = pushes + 1;
        end
    end

    always @(posedge rd_clk) begin
        rd_edges_in_wr_reset = (wr_rst || dut.read_hold.other_reset_caught) ? rd_edges_in_wr_reset + 1 : 0;
        check(C_RD_COUNT, rd_count <= (tail - head) && rd_count >= rd_valid, "rd_count outside true count");
        if (rd_rst || rd_edges_in_wr_reset > 3)
            check(C_HELD, rd_in_reset, "read side not held by a reset");
        if (rd_in_reset)
            check(C_HELD, !rd_valid, "rd_valid while held");
        if (rd_en && rd_valid) begin
            check(C_UNDERFLOW, tail != head, "word popped from an empty scoreboard");
            if (tail != head) begin
                check(C_ORDER, rd_data == expected[head[15:0]], "popped word differs");
                head = head + 1;
            end
            pops = pops + 1;
        end
    end

    // STIMULUS
    integer push_percent = 60;
    integer pop_percent = 60;
    reg force_push = 1'b0;
    reg force_pop = 1'b0;
    reg [31:0] sequence_number = 0;

    always @(negedge wr_clk) begin
        #1;
        // Now and then a push the FIFO must refuse, when it is full or held
        wr_en <= force_push || (!wr_in_reset && wr_free != 0 && ($urandom % 100) < push_percent)
                 || ((wr_free == 0 || wr_in_reset) && ($urandom % 4) == 0);
        wr_data <= {$urandom, $urandom, sequence_number} ;
        sequence_number <= sequence_number + 1;
    end

    always @(negedge rd_clk) begin
        #1;
        rd_en <= force_pop || (($urandom % 100) < pop_percent);
    end

    task reset_side(input reg write_side, input integer length);
        integer i;
        begin
            if (write_side) begin
                @(negedge wr_clk);
                wr_rst = 1'b1;
                for (i = 0; i < length; i = i + 1)
                    @(negedge wr_clk);
                wr_rst = 1'b0;
            end else begin
                @(negedge rd_clk);
                rd_rst = 1'b1;
                for (i = 0; i < length; i = i + 1)
                    @(negedge rd_clk);
                rd_rst = 1'b0;
            end
        end
    endtask

    // First write cycle after the write side is released: push, and see it taken.
    always @(negedge wr_in_reset) begin
        force_push = 1'b1;
        @(negedge wr_clk);
        #2;
        check(C_FIRST_PUSH, wr_en && wr_free != 0, "push refused in first cycle");
        @(negedge wr_clk);
        force_push = 1'b0;
    end

    // First read cycle after the read side is released: pop, although nothing can be there yet.
    always @(negedge rd_in_reset) begin
        force_pop = 1'b1;
        @(negedge rd_clk);
        #2;
        check(C_FIRST_POP, rd_en && !rd_valid, "no pop request in first cycle");
        @(posedge rd_clk);
        #2;
        check(C_FIRST_POP, rd_count <= tail - head && rd_count <= CAPACITY, "count broken by first pop");
        force_pop = 1'b0;
    end

    task run_random(input integer cycles);
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1) begin
                @(negedge wr_clk);
                if (($urandom % 5000) == 0) begin
                    push_percent = $urandom % 101;
                    pop_percent = $urandom % 101;
                end
            end
        end
    endtask

    task wait_drain;
        integer i;
        begin
            push_percent = 0;
            pop_percent = 100;
            for (i = 0; i < 8 * DEPTH + 50; i = i + 1)
                @(negedge rd_clk);
            check(C_DRAIN, tail == head && !rd_valid && rd_count == 0 && wr_free == DEPTH,
                  "words left after drain");
        end
    endtask

    task fill;
        integer i;
        begin
            pop_percent = 0;
            push_percent = 100;
            for (i = 0; i < 4 * DEPTH + 50; i = i + 1)
                @(negedge wr_clk);
            check(C_FULL, tail - head == CAPACITY && wr_free == 0 && rd_valid
                  && rd_count == CAPACITY, "full level wrong");
        end
    endtask

    integer round;
    initial begin
        if ($test$plusargs("trace")) begin
            $dumpfile("tb_async_fifo.vcd");
            $dumpvars(0, tb_async_fifo);
        end
        #1;
        wr_rst = 1'b1;
        rd_rst = 1'b1;
        repeat (5) @(negedge wr_clk);
        wr_rst = 1'b0;
        repeat (3) @(negedge rd_clk);
        rd_rst = 1'b0;

        // Normal traffic, full and drain
        run_random(CYCLES / 4);
        fill;
        wait_drain;
        fill;

        // One-sided resets in mid-traffic
        for (round = 0; round < 40; round = round + 1) begin
            push_percent = 30 + $urandom % 71;
            pop_percent = 30 + $urandom % 71;
            run_random(200 + $urandom % 2000);
            reset_side(round[0], 1 + $urandom % 6);
            if (round % 8 == 7) begin
                push_percent = 0;
                repeat (30) @(negedge rd_clk);
                reset_side(!round[0], 1 + $urandom % 3);
                repeat (30) @(negedge rd_clk);
                check(C_EMPTY_AFTER_RESET, rd_valid == (tail != head) && rd_count == tail - head,
                      "stale word after reset");
            end
        end

        // Reset while full, then traffic
        fill;
        push_percent = 0;
        reset_side(1'b1, 2);
        repeat (30) @(negedge rd_clk);
        check(C_EMPTY_AFTER_RESET, rd_valid == (tail != head) && rd_count == tail - head,
              "stale word after reset when full");
        fill;
        push_percent = 0;
        reset_side(1'b0, 2);
        repeat (30) @(negedge rd_clk);
        check(C_EMPTY_AFTER_RESET, rd_valid == (tail != head) && rd_count == tail - head,
              "stale word after read reset when full");
        push_percent = 50;
        pop_percent = 50;
        run_random(CYCLES / 2);
        wait_drain;

        report;
    end

    task report;
        integer passed, failed;
        begin
            passed = 0;
            failed = 0;
            $display("%0d pushes, %0d pops", pushes, pops);
            for (k = 0; k < NCHECK; k = k + 1) begin
                if (runs[k] == 0 || errors[k] != 0) begin
                    failed = failed + 1;
                    $display("FAIL %0s: %0d errors in %0d checks", check_name[k], errors[k], runs[k]);
                end else begin
                    passed = passed + 1;
                    $display("pass %0s: %0d checks", check_name[k], runs[k]);
                end
            end
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "async_fifo checks failed");
            $finish;
        end
    endtask

endmodule

`default_nettype wire
