// Testbench for the counter store at the most every counter can gain in a cycle.
`timescale 1ns/1ps
`default_nettype none

module tb_counter_store;

    `include "checks.svh"

    parameter SEED = 1;

    localparam PASS_CYCLES = 102;    // COUNTER_CONTROL [8] from cycle W + 1 to W + 102

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // DUT
    reg          rst = 1'b1;
    reg  [7:0]   event_valid = 0;
    reg  [23:0]  event_code = 0;
    reg  [111:0] event_length = 0;
    reg  [47:0]  event_skipped = 0;
    reg  [7:0]   flush_frame = 0;
    reg  [79:0]  flush_queued = 0;
    reg  [23:0]  flush_released = 0;
    reg  [7:0]   flush_waiting = 0;
    reg  [7:0]   port_down = 0;
    reg          snapshot = 0;
    reg          load = 0;
    reg  [63:0]  load_value = 0;
    wire         busy;
    reg  [6:0]   read_address = 0;
    wire [63:0]  read_data;

    counter_store dut (
        .clk(clk), .rst(rst),
        .event_valid(event_valid), .event_code(event_code), .event_length(event_length),
        .event_skipped(event_skipped),
        .flush_frame(flush_frame), .flush_queued(flush_queued), .flush_released(flush_released),
        .flush_waiting(flush_waiting), .port_down(port_down),
        .snapshot(snapshot), .load(load), .load_value(load_value), .busy(busy),
        .read_address(read_address), .read_data(read_data));

    // CHECKS
    int c_copy, c_clear, c_busy, c_high;
    initial begin
        c_copy = check_add("copy holds the load value and every event up to the write cycle");
        c_clear = check_add("copy reads zero after a reset, in mid-traffic too");
        c_busy = check_add("busy for exactly 102 cycles from the strobe");
        c_high = check_add("counters carried past 2^32");
    end

    // MODEL
    // Inputs change on falling edges, so the model adds a cycle's events at the rising edge that
    // ends it, as the store's input register takes them.
    longint unsigned total [8][12];
    longint unsigned copy [8][12];
    reg [7:0] down_before = 0;

    always @(posedge clk)
        if (rst) begin
            down_before <= 8'd0;
        end else begin
            for (int n = 0; n < 8; n++) begin
                if (event_valid[n]) begin
                    if (event_code[3*n +: 3] == 7) begin
                        total[n][0]++;
                        total[n][1] += event_length[14*n +: 14];
                    end else begin
                        total[n][event_code[3*n +: 3] + 2]++;
                    end
                end
                total[n][9] += event_skipped[6*n +: 6];
                if (port_down[n] && !down_before[n])
                    total[n][10]++;
                total[n][11] += flush_frame[n] + flush_queued[10*n +: 10] + flush_released[3*n +: 3]
                              + flush_waiting[n];
            end
            down_before <= port_down;
        end

    // STIMULUS
    // At full load every input carries its largest value in every cycle, which is the worst case
    // for the delta widths. Otherwise the inputs are random.
    bit full_load;

    task automatic drive();
        for (int n = 0; n < 8; n++)
            if (full_load) begin
                event_valid[n] = 1;
                event_code[3*n +: 3] = 7;
                event_length[14*n +: 14] = 14'h3FFF;
                event_skipped[6*n +: 6] = 63;
                flush_frame[n] = 1;
                flush_queued[10*n +: 10] = 1023;
                flush_released[3*n +: 3] = 7;
                flush_waiting[n] = 1;
                port_down[n] = ~port_down[n];
            end else begin
                event_valid[n] = 1'($urandom_range(1));
                event_code[3*n +: 3] = 3'($urandom_range(7));
                event_length[14*n +: 14] = 14'($urandom_range(16383));
                event_skipped[6*n +: 6] = 6'($urandom_range(63));
                flush_frame[n] = 1'($urandom_range(1));
                flush_queued[10*n +: 10] = 10'($urandom_range(1023));
                flush_released[3*n +: 3] = 3'($urandom_range(7));
                flush_waiting[n] = 1'($urandom_range(1));
                port_down[n] = 1'($urandom_range(1));
            end
    endtask

    task automatic next_cycle();
        @(negedge clk);
        drive();
    endtask

    // BUSY LENGTH
    int busy_cycles = -1;
    always @(posedge clk)
        if (snapshot | load) begin
            busy_cycles = 0;
        end else if (busy_cycles >= 0) begin
            busy_cycles++;
            if (!busy) begin
                check(c_busy, busy_cycles == PASS_CYCLES,
                      $sformatf("busy for %0d cycles", busy_cycles));
                busy_cycles = -1;
            end
        end

    // Reads every copy word, two cycles after its address, while the events go on
    task automatic compare_copy(input int id, input string where);
        for (int n = 0; n < 8; n++)
            for (int k = 0; k < 12; k++) begin
                read_address = {3'(n), 4'(k)};
                next_cycle();
                next_cycle();
                check(id, read_data == copy[n][k],
                      $sformatf("%s: port %0d counter %0d copy %h, expected %h", where, n, k, read_data,
                                copy[n][k]));
                if (id == c_copy && copy[n][k] >= 64'h1_0000_0000)
                    check(c_high, read_data == copy[n][k], "counter above 2^32");
            end
    endtask

    initial begin
        void'($urandom(SEED));
        repeat (3) @(negedge clk);
        rst = 0;

        // CLEAR PASS
        while (busy)
            @(negedge clk);
        compare_copy(c_clear, "after reset");

        // SNAPSHOTS AND LOADS
        // The strobe comes in cycle W + 1 of a write in cycle W, as from the cell registers.
        for (int round = 0; round < 400; round++) begin
            int kind;
            full_load = round < 200;
            kind = $urandom_range(3);   // snapshot twice as often as a load alone or both
            // The wait moves the sweep to any counter at the strobe
            while (busy)
                next_cycle();
            repeat ($urandom_range(95))
                next_cycle();

            // cycle W
            next_cycle();
            @(posedge clk);
            #1;
            if (kind != 2)
                copy = total;

            // cycle W + 1, whose events count after a load
            next_cycle();
            snapshot = kind != 2;
            load = kind >= 2;
            load_value = (round % 5 == 0) ? 64'hFFFF_0000 + 64'($urandom_range(65535))
                                          : {$urandom, $urandom};
            if (load)
                for (int n = 0; n < 8; n++)
                    for (int k = 0; k < 12; k++)
                        total[n][k] = load_value;
            next_cycle();
            snapshot = 0;
            load = 0;

            while (busy)
                next_cycle();
            if (kind != 2)
                compare_copy(c_copy, $sformatf("round %0d", round));
        end

        // RESET IN MID-TRAFFIC
        // The RAMs keep their words through a reset, so only the clear pass brings the copy to zero.
        next_cycle();
        rst = 1;
        repeat (5)
            next_cycle();
        for (int n = 0; n < 8; n++)
            for (int k = 0; k < 12; k++) begin
                total[n][k] = 0;
                copy[n][k] = 0;
            end
        rst = 0;
        while (busy)
            next_cycle();
        compare_copy(c_clear, "after a reset in mid-traffic");

        next_cycle();
        @(posedge clk);
        #1;
        copy = total;
        next_cycle();
        snapshot = 1;
        next_cycle();
        snapshot = 0;
        while (busy)
            next_cycle();
        compare_copy(c_copy, "first snapshot after the reset");

        report();
    end

endmodule

`default_nettype wire
