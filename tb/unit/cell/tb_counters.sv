// Testbench for the 64-bit port counters, their snapshot copy and load, through the local bus.
`timescale 1ns/1ps
`default_nettype none

module tb_counters;

    `include "checks.svh"

    parameter SEED = 7;

    localparam READ_LATENCY = 3;
    localparam COPY_LIMIT = 128;        // cycles from the write until [8] reads 0, by the map
    localparam COPY_LAST = 102;         // last cycle of [8] after the write, by the cycle rules
    localparam COUNTERS = 12;

    localparam [11:0] A_CONTROL = 12'h00C, A_COUNTER_CONTROL = 12'h024, A_LOAD_LOW = 12'h028,
                      A_LOAD_HIGH = 12'h02C, PORT_BASE = 12'h100;
    localparam K_FRAMES = 0, K_BYTES = 1, K_OVERFLOW = 9, K_LOST_EVENTS = 10, K_FLUSH = 11;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // DUT
    reg          rst = 1'b1;
    reg          lb_req = 0;
    reg          lb_we = 0;
    reg  [11:0]  lb_addr = 0;
    reg  [31:0]  lb_wdata = 0;
    wire [31:0]  lb_rdata;
    reg          init_done = 0;
    reg  [11:0]  free_count = 12'd2048;
    reg  [7:0]   port_down = 0;
    wire         flush;
    wire         ready;
    wire [7:0]   port_reset;
    wire [1:0]   inject_bits;
    wire         inject_arm;
    wire         counter_snapshot;
    reg  [7:0]   event_valid = 0;
    reg  [23:0]  event_code = 0;
    reg  [111:0] event_length = 0;
    reg  [47:0]  event_skipped = 0;
    reg  [7:0]   flush_frame = 0;
    reg  [79:0]  flush_queued = 0;
    reg  [23:0]  flush_released = 0;
    reg  [7:0]   flush_waiting = 0;

    cell_regs dut (
        .clk(clk), .rst(rst),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata), .lb_rdata(lb_rdata),
        .init_done(init_done), .free_count(free_count), .port_down(port_down),
        .flush(flush), .ready(ready), .port_reset(port_reset),
        .lt_inject_bits(inject_bits), .lt_inject_arm(inject_arm), .link_write(1'b0),
        .event_valid(event_valid), .event_code(event_code), .event_length(event_length),
        .event_skipped(event_skipped),
        .flush_frame(flush_frame), .flush_queued(flush_queued), .flush_released(flush_released),
        .flush_waiting(flush_waiting),
        .lt_corrected(1'b0), .lt_uncorrectable(1'b0), .parity_error(1'b0),
        .counter_snapshot(counter_snapshot));

    // CHECKS
    int c_copy, c_write_cycle, c_next_cycle, c_difference, c_busy_falls, c_busy_level, c_busy_write,
        c_busy_edge, c_strobe, c_carry, c_load_zero, c_load_cycle, c_both, c_reset, c_registers,
        c_peak;
    initial begin
        c_copy = check_add("snapshot copy equals the shadow count");
        c_write_cycle = check_add("event in the write cycle is in the copy");
        c_next_cycle = check_add("event in the cycle after the write is not in the copy");
        c_difference = check_add("two snapshots differ by the events between them");
        c_busy_falls = check_add("copy bit [8] falls within 128 cycles");
        c_busy_level = check_add("copy bit [8] set from W + 1 to W + 102");
        c_busy_write = check_add("control write while [8] is set is ignored");
        c_busy_edge = check_add("control write ignored at W + 102 and taken at W + 103");
        c_strobe = check_add("counter_snapshot high in the cycle after a snapshot write");
        c_carry = check_add("load near 2^32 carries into the high word");
        c_load_zero = check_add("load of zero clears every counter");
        c_load_cycle = check_add("load applies from the cycle after the write");
        c_both = check_add("both bits take the snapshot before the load");
        c_reset = check_add("cell reset clears the copy and the load value");
        c_registers = check_add("control and load registers read back");
        c_peak = check_add("counts exact with the most every counter can gain each cycle");
    end

    // SHADOW COUNT
    // Inputs are driven on falling edges, so every rising edge sees one cycle's events. An event
    // belongs to the cycle in which it is at the inputs, and a lost-clock event to the first cycle
    // of port_down. A control write in cycle W is ignored while [8] is set, from W + 1 to W + 102
    // of the last one taken, whether it loaded or took a snapshot. The copy holds every event up
    // to the write cycle, and a load replaces the count from the next cycle on, so events in the
    // write cycle itself are lost to a load.
    longint unsigned shadow [8][COUNTERS];
    longint unsigned copied [8][COUNTERS];      // shadow at the latest accepted snapshot
    longint unsigned load_value = 0;
    longint unsigned cycle = 0;
    longint unsigned busy_last = 0;              // last cycle of [8] after a control write
    bit              busy = 0;
    int              ignored_writes = 0;
    longint unsigned strobe_cycle = 0;           // cycle the next counter_snapshot is due
    bit              strobe_due = 0;
    reg  [7:0]       down_before = 0;

    function automatic longint unsigned step_of(input int n, input int k);
        logic [2:0] code;
        code = event_code[3*n +: 3];
        case (k)
            K_FRAMES:      return (event_valid[n] && code == 3'd7) ? 1 : 0;
            K_BYTES:       return (event_valid[n] && code == 3'd7) ? event_length[14*n +: 14] : 0;
            K_OVERFLOW:    return event_skipped[6*n +: 6];
            K_LOST_EVENTS: return (port_down[n] && !down_before[n]) ? 1 : 0;
            K_FLUSH:       return flush_frame[n] + flush_queued[10*n +: 10] + flush_released[3*n +: 3]
                                  + flush_waiting[n];
            default:       return (event_valid[n] && code == 3'(k - 2)) ? 1 : 0;
        endcase
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst && (counter_snapshot || (strobe_due && cycle == strobe_cycle))) begin
            check(c_strobe, counter_snapshot && strobe_due && cycle == strobe_cycle,
                  $sformatf("counter_snapshot %b in cycle %0d, due %s %0d", counter_snapshot, cycle,
                            strobe_due ? "in" : "not before", strobe_cycle));
            strobe_due = 0;
        end
        if (rst) begin
            foreach (shadow[n, k]) begin
                shadow[n][k] = 0;
                copied[n][k] = 0;
            end
            load_value = 0;
            strobe_due = 0;
            busy = 0;
            down_before <= 8'd0;
        end else begin
            foreach (shadow[n, k])
                shadow[n][k] += step_of(n, k);
            down_before <= port_down;

            if (lb_req && lb_we && ready && lb_addr == A_LOAD_LOW)
                load_value[31:0] = lb_wdata;
            if (lb_req && lb_we && ready && lb_addr == A_LOAD_HIGH)
                load_value[63:32] = lb_wdata;
            if (lb_req && lb_we && ready && lb_addr == A_COUNTER_CONTROL && |lb_wdata[1:0]) begin
                if (busy && cycle <= busy_last) begin
                    ignored_writes++;
                end else begin
                    busy = 1;
                    busy_last = cycle + COPY_LAST;
                    if (lb_wdata[0]) begin
                        copied = shadow;
                        strobe_due = 1;
                        strobe_cycle = cycle + 1;
                    end
                    if (lb_wdata[1])
                        foreach (shadow[n, k])
                            shadow[n][k] = load_value;
                end
            end
        end
    end

    // BUS ACCESS
    // As from the bridge: lb_req for one cycle with the other fields held until the next access,
    // and lb_rdata taken in the third cycle after lb_req. The cycle of lb_req is returned.
    task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] value, output longint unsigned at);
        @(negedge clk);
        lb_req = 1;
        lb_we = we;
        lb_addr = addr;
        lb_wdata = data;
        at = cycle;
        @(negedge clk);
        lb_req = 0;
        repeat (READ_LATENCY - 1) @(negedge clk);
        value = lb_rdata;
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        longint unsigned at;
        access(1, addr, data, unused, at);
    endtask

    task automatic read(input logic [11:0] addr, output logic [31:0] value);
        longint unsigned at;
        access(0, addr, 0, value, at);
    endtask

    function automatic logic [11:0] counter_address(input int port, input int k);
        return PORT_BASE + 12'(port * 'h80) + 12'(k * 8);
    endfunction

    // Polls COUNTER_CONTROL from the write at `written` until [8] reads 0. The polls start
    // `phase` cycles late, so that rounds with phases 0 to 3 between them read [8] in every cycle
    // of the span.
    task automatic wait_copy(input longint unsigned written, input string where, input int phase = 0);
        logic [31:0] value;
        longint unsigned at;
        int polls = 0;
        repeat (phase) @(negedge clk);
        do begin
            access(0, A_COUNTER_CONTROL, 0, value, at);
            polls++;
            if (at > written + COPY_LIMIT)
                check(c_busy_falls, value[8] == 0,
                      $sformatf("%s: [8] still set %0d cycles after the write", where, at - written));
            check(c_busy_level, value[8] == (at <= written + COPY_LAST),
                  $sformatf("%s: [8] reads %b %0d cycles after the write", where, value[8], at - written));
        end while (value[8] && polls < 200);
        check(c_busy_falls, value[8] == 0,
              $sformatf("%s: [8] still set after %0d polls", where, polls));
        check(c_registers, value[1:0] == 2'b00,
              $sformatf("%s: COUNTER_CONTROL reads %h, [1:0] must clear themselves", where, value));
        repeat (3) begin
            access(0, A_COUNTER_CONTROL, 0, value, at);
            check(c_busy_level, value[8] == 0, $sformatf("%s: [8] set again after it fell", where));
        end
    endtask

    // Writes COUNTER_CONTROL and returns the cycle of its lb_req.
    task automatic control(input logic [1:0] bits, output longint unsigned at);
        logic [31:0] unused;
        access(1, A_COUNTER_CONTROL, {30'd0, bits}, unused, at);
    endtask

    task automatic snapshot(input string where, input int phase = 0);
        longint unsigned at;
        control(2'b01, at);
        wait_copy(at, where, phase);
    endtask

    // Starts an access so that its lb_req falls in the given cycle.
    task automatic align(input longint unsigned target);
        while (cycle + 1 < target)
            @(negedge clk);
    endtask

    task automatic load(input longint unsigned value, input string where);
        longint unsigned at;
        write(A_LOAD_LOW, value[31:0]);
        write(A_LOAD_HIGH, value[63:32]);
        control(2'b10, at);
        wait_copy(at, where);
    endtask

    // Reads both words of every counter of the copy.
    task automatic read_copy(output longint unsigned values [8][COUNTERS]);
        logic [31:0] low, high;
        for (int n = 0; n < 8; n++)
            for (int k = 0; k < COUNTERS; k++) begin
                read(counter_address(n, k), low);
                read(counter_address(n, k) + 12'd4, high);
                values[n][k] = {high, low};
            end
    endtask

    task automatic compare_copy(input int id, input string where);
        longint unsigned values [8][COUNTERS];
        read_copy(values);
        for (int n = 0; n < 8; n++)
            for (int k = 0; k < COUNTERS; k++)
                check(id, values[n][k] == copied[n][k],
                      $sformatf("%s: port %0d counter %0d reads %h, expected %h", where, n, k,
                                values[n][k], copied[n][k]));
    endtask

    // RANDOM EVENTS
    // Every port may count several counters in one cycle: an event, a skip count, flush counts
    // and a lost-clock rise. Lengths reach the full 14-bit field.
    bit random_events = 0;
    int event_percent = 40;

    task automatic clear_events();
        event_valid = 0;
        event_skipped = 0;
        flush_frame = 0;
        flush_queued = 0;
        flush_released = 0;
        flush_waiting = 0;
    endtask

    task automatic random_cycle();
        clear_events();
        for (int n = 0; n < 8; n++) begin
            event_code[3*n +: 3] = 3'($urandom_range(7));
            event_length[14*n +: 14] = ($urandom_range(19) == 0) ? 14'($urandom_range(16383))
                                                                 : 14'($urandom_range(9018, 64));
            if ($urandom_range(99) < event_percent)
                event_valid[n] = 1;
            if ($urandom_range(7) == 0)
                event_skipped[6*n +: 6] = 6'($urandom_range(63));
            if ($urandom_range(29) == 0) begin
                flush_frame[n] = 1'($urandom_range(1));
                flush_queued[10*n +: 10] = 10'($urandom_range(512));
                flush_released[3*n +: 3] = 3'($urandom_range(4));
                flush_waiting[n] = 1'($urandom_range(1));
            end
            if ($urandom_range(23) == 0)
                port_down[n] = ~port_down[n];
        end
    endtask

    // Every input at its largest in every cycle, and a lost-clock rise every other cycle. With
    // `peak_own_code` each port counts its own drop counter, otherwise FRAMES_QUEUED.
    bit peak_events = 0;
    bit peak_own_code = 0;

    task automatic peak_cycle();
        for (int n = 0; n < 8; n++) begin
            event_valid[n] = 1;
            event_code[3*n +: 3] = peak_own_code ? 3'(n) : 3'd7;
            event_length[14*n +: 14] = 14'h3FFF;
            event_skipped[6*n +: 6] = 6'd63;
            flush_frame[n] = 1;
            flush_queued[10*n +: 10] = 10'h3FF;
            flush_released[3*n +: 3] = 3'd7;
            flush_waiting[n] = 1;
        end
        port_down = ~port_down;
    endtask

    always @(negedge clk)
        if (peak_events)
            peak_cycle();
        else if (random_events)
            random_cycle();
        else if (!rst)
            clear_events();

    // Every port counts an event, a skip, flush counts and a lost-clock rise in one cycle. The
    // shift picks the event code, so that the two cycles of an edge test count different counters.
    task automatic all_counters_cycle(input int shift, input logic [7:0] down);
        for (int n = 0; n < 8; n++) begin
            event_valid[n] = 1;
            event_code[3*n +: 3] = 3'(n + shift);
            event_length[14*n +: 14] = 14'(1000 + 10 * shift + n);
            event_skipped[6*n +: 6] = 6'(63 - n - shift);
            flush_frame[n] = 1;
            flush_queued[10*n +: 10] = 10'(100 + n + shift);
            flush_released[3*n +: 3] = 3'((n + shift) % 5);
            flush_waiting[n] = 1;
        end
        port_down = down;
    endtask

    // EDGE TEST
    // Events are placed in the write cycle and in the next cycle on every port. The first copy
    // must hold the former and not the latter, and the second copy both.
    task automatic edge_test(input bit with_load, input string where);
        longint unsigned values [8][COUNTERS];
        longint unsigned at;
        logic [31:0] unused;
        random_events = 0;
        port_down = 0;
        repeat (4) @(negedge clk);

        // write cycle
        @(negedge clk);
        lb_req = 1;
        lb_we = 1;
        lb_addr = A_COUNTER_CONTROL;
        lb_wdata = with_load ? 32'h3 : 32'h1;
        at = cycle;
        all_counters_cycle(0, 8'h0F);

        // snapshot cycle
        @(negedge clk);
        lb_req = 0;
        clear_events();
        all_counters_cycle(3, 8'hFF);
        @(negedge clk);
        clear_events();
        port_down = 0;
        wait_copy(at, where);

        read_copy(values);
        for (int n = 0; n < 8; n++)
            for (int k = 0; k < COUNTERS; k++) begin
                check(c_write_cycle, values[n][k] >= copied[n][k],
                      $sformatf("%s: port %0d counter %0d copy %h, write-cycle count %h missing",
                                where, n, k, values[n][k], copied[n][k]));
                check(c_next_cycle, values[n][k] <= copied[n][k],
                      $sformatf("%s: port %0d counter %0d copy %h, holds events after %h", where, n,
                                k, values[n][k], copied[n][k]));
            end

        // the second copy holds the next cycle's events, counted from the load when one was made
        snapshot({where, ", second snapshot"});
        compare_copy(with_load ? c_load_cycle : c_difference, {where, ", second copy"});
    endtask

    // The free list takes far longer than the clear pass after a cell reset, and the registers
    // accept no write before it is done.
    task automatic initialize();
        init_done = 0;
        repeat (300) @(negedge clk);
        init_done = 1;
        repeat (2) @(negedge clk);
    endtask

    // SCENARIO
    longint unsigned values [8][COUNTERS];
    longint unsigned first [8][COUNTERS];
    logic [31:0] value;
    longint unsigned at;

    initial begin
        void'($urandom(SEED));
        repeat (4) @(negedge clk);
        rst = 0;
        initialize();

        // AFTER RESET
        read(A_COUNTER_CONTROL, value);
        check(c_busy_level, value[8] == 0, $sformatf("COUNTER_CONTROL %h after reset", value));
        read(A_LOAD_LOW, value);
        check(c_reset, value == 0, $sformatf("COUNTER_LOAD_LOW %h after reset", value));
        read(A_LOAD_HIGH, value);
        check(c_reset, value == 0, $sformatf("COUNTER_LOAD_HIGH %h after reset", value));
        random_events = 1;
        repeat (300) @(negedge clk);
        compare_copy(c_reset, "copy before the first snapshot");

        // SNAPSHOTS UNDER RANDOM EVENTS
        for (int round = 0; round < 6; round++) begin
            repeat ($urandom_range(400, 50)) @(negedge clk);
            first = copied;
            snapshot($sformatf("round %0d", round), round % 4);
            compare_copy(c_copy, $sformatf("round %0d", round));
            if (round > 0) begin
                read_copy(values);
                for (int n = 0; n < 8; n++)
                    for (int k = 0; k < COUNTERS; k++)
                        check(c_difference, values[n][k] - first[n][k] == copied[n][k] - first[n][k],
                              $sformatf("round %0d port %0d counter %0d: difference %0d, events %0d",
                                        round, n, k, values[n][k] - first[n][k],
                                        copied[n][k] - first[n][k]));
            end
        end

        // EVENTS AT THE SNAPSHOT CYCLE, BOTH SIDES
        edge_test(0, "edge");
        edge_test(1, "edge with load");
        random_events = 1;

        // PEAK LOAD
        // Snapshots and loads while every delta fills at its fastest, so that a counter waits
        // the longest span between two visits.
        random_events = 0;
        port_down = 0;
        for (int round = 0; round < 2; round++) begin
            peak_own_code = round == 0;
            peak_events = 1;
            repeat (300) @(negedge clk);
            snapshot($sformatf("peak %0d", round), round);
            compare_copy(c_peak, $sformatf("peak %0d", round));
            load(64'h0000_0000_FFF0_0000, $sformatf("peak %0d load", round));
            repeat (97) @(negedge clk);
            snapshot($sformatf("peak %0d after the load", round), round + 2);
            compare_copy(c_peak, $sformatf("peak %0d after the load", round));
            control(2'b11, at);
            wait_copy(at, $sformatf("peak %0d both bits", round), round + 1);
            compare_copy(c_peak, $sformatf("peak %0d both bits", round));
            repeat (50) @(negedge clk);
            snapshot($sformatf("peak %0d last", round), round + 3);
            peak_events = 0;
            compare_copy(c_peak, $sformatf("peak %0d last", round));
        end
        port_down = 0;
        random_events = 1;

        // LOAD AND CARRY
        load(64'h0000_0000_FFFF_FF38, "load below 2^32");
        read(A_LOAD_LOW, value);
        check(c_registers, value == 32'hFFFF_FF38, $sformatf("COUNTER_LOAD_LOW reads %h", value));
        read(A_LOAD_HIGH, value);
        check(c_registers, value == 32'h0, $sformatf("COUNTER_LOAD_HIGH reads %h", value));
        repeat (600) @(negedge clk);
        snapshot("after the load");
        compare_copy(c_carry, "carry past 2^32");
        begin
            int carried = 0;
            read_copy(values);
            foreach (values[n, k])
                carried += values[n][k][63:32] != 0;
            check(c_carry, carried >= 8, $sformatf("%0d counters carried past 2^32", carried));
        end

        // a load with a high word already set
        load(64'h1234_5678_FFFF_FF00, "load with a high word");
        repeat (600) @(negedge clk);
        snapshot("after the second load");
        compare_copy(c_carry, "high word counts on");

        // LOAD OF ZERO
        random_events = 0;
        load(64'd0, "load of zero");
        snapshot("after the load of zero");
        read_copy(values);
        foreach (values[n, k])
            check(c_load_zero, values[n][k] == 0,
                  $sformatf("port %0d counter %0d reads %h after a load of zero", n, k, values[n][k]));
        compare_copy(c_load_zero, "load of zero");
        random_events = 1;

        // SNAPSHOT AND LOAD IN ONE WRITE
        write(A_LOAD_LOW, 32'h0000_1000);
        write(A_LOAD_HIGH, 32'h0000_0002);
        repeat (300) @(negedge clk);
        first = shadow;
        control(2'b11, at);
        wait_copy(at, "both bits");
        compare_copy(c_both, "copy of a write with both bits");
        repeat (300) @(negedge clk);
        snapshot("after both bits");
        compare_copy(c_both, "counts from the load of a write with both bits");
        read_copy(values);
        foreach (values[n, k])
            check(c_both, values[n][k] >= 64'h2_0000_1000,
                  $sformatf("port %0d counter %0d reads %h below the load", n, k, values[n][k]));

        // WRITES WHILE THE COPY RUNS
        // A load written right behind a snapshot must be ignored when [8] is still set after it,
        // and so must a second snapshot.
        begin
            longint unsigned written;
            bit busy_seen = 0;
            write(A_LOAD_LOW, 32'hDEAD_0000);
            write(A_LOAD_HIGH, 32'h0000_0BAD);
            repeat (100) @(negedge clk);
            control(2'b01, written);
            control(2'b10, at);
            access(0, A_COUNTER_CONTROL, 0, value, at);
            busy_seen = value[8];
            check(c_busy_write, busy_seen,
                  "[8] already clear after the second write, so the rule was not exercised");
            wait_copy(written, "load behind a snapshot");
            compare_copy(c_busy_write, "copy with a load written while busy");
            repeat (200) @(negedge clk);
            snapshot("after the ignored load");
            compare_copy(c_busy_write, "no load taken while busy");

            repeat (200) @(negedge clk);
            control(2'b01, written);
            control(2'b01, at);
            access(0, A_COUNTER_CONTROL, 0, value, at);
            busy_seen = value[8];
            check(c_busy_write, busy_seen,
                  "[8] already clear after the second snapshot write, so the rule was not exercised");
            wait_copy(written, "snapshot behind a snapshot");
            compare_copy(c_busy_write, "copy with a second snapshot written while busy");

            // last busy cycle: a snapshot and load there is ignored and starts no copy
            repeat (200) @(negedge clk);
            control(2'b01, written);
            align(written + COPY_LAST);
            control(2'b11, at);
            check(c_busy_edge, at == written + COPY_LAST, $sformatf("write %0d cycles after", at - written));
            access(0, A_COUNTER_CONTROL, 0, value, at);
            check(c_busy_edge, value[8] == 0,
                  $sformatf("[8] set %0d cycles after a write in the last busy cycle", at - written));
            compare_copy(c_busy_edge, "copy with a write in the last busy cycle");

            // first cycle after: the write is taken
            repeat (200) @(negedge clk);
            control(2'b01, written);
            align(written + COPY_LAST + 1);
            control(2'b01, at);
            check(c_busy_edge, at == written + COPY_LAST + 1, $sformatf("write %0d cycles after", at - written));
            access(0, A_COUNTER_CONTROL, 0, value, at);
            check(c_busy_edge, value[8] == 1,
                  $sformatf("[8] clear %0d cycles after a write in the first idle cycle", at - written));
            wait_copy(written + COPY_LAST + 1, "write in the first idle cycle");
            compare_copy(c_busy_edge, "copy of a write in the first idle cycle");
        end

        // CELL RESET
        repeat (300) @(negedge clk);
        snapshot("before the reset");
        load(64'h0000_0005_0000_0000, "load before the reset");
        @(negedge clk);
        random_events = 0;
        rst = 1;
        init_done = 0;
        repeat (5) @(negedge clk);
        rst = 0;
        initialize();
        compare_copy(c_reset, "copy after a cell reset");
        read(A_LOAD_LOW, value);
        check(c_reset, value == 0, $sformatf("COUNTER_LOAD_LOW %h after reset", value));
        read(A_LOAD_HIGH, value);
        check(c_reset, value == 0, $sformatf("COUNTER_LOAD_HIGH %h after reset", value));
        read(A_COUNTER_CONTROL, value);
        check(c_busy_level, value[8] == 0, $sformatf("COUNTER_CONTROL %h after reset", value));
        random_events = 1;
        repeat (500) @(negedge clk);
        snapshot("first after the reset");
        compare_copy(c_reset, "counters restart at zero");

        random_events = 0;
        $display("control writes ignored while [8] was set: %0d", ignored_writes);
        report();
    end

endmodule

`default_nettype wire
