// Testbench for cell_core fed with crossing-FIFO words, checked against a record model.
`timescale 1ns/1ps
`default_nettype none

module tb_cell_core;

    `include "checks.svh"

    parameter SEED = 1;
    localparam OF_DEPTH = 512;
    localparam XF_DEPTH = 512;

    reg clk = 1'b0;
    always #5.555 clk = ~clk;

    // DUT
    reg            rst = 1'b1;
    wire [7:0]     xf_valid;
    wire [8*72-1:0] xf_data;
    wire [7:0]     xf_pop;
    reg  [7:0]     xf_in_reset = 0;
    reg  [7:0]     port_down = 0;
    wire [7:0]     port_reset;
    wire           of_wr;
    wire [143:0]   of_data;
    reg  [9:0]     of_free = OF_DEPTH;
    reg            of_reset = 0;
    reg            lb_req = 0;
    reg            lb_we = 0;
    reg  [11:0]    lb_addr = 0;
    reg  [31:0]    lb_wdata = 0;
    wire [31:0]    lb_rdata;
    wire           ready;
    reg            hist_lb_req = 0;
    reg            hist_lb_we = 0;
    reg  [11:0]    hist_lb_addr = 0;
    reg  [31:0]    hist_lb_wdata = 0;
    wire [31:0]    hist_lb_rdata;
    wire           hist_ready;

    cell_core dut (
        .clk(clk), .rst(rst),
        .xf_valid(xf_valid), .xf_data(xf_data), .xf_pop(xf_pop), .xf_in_reset(xf_in_reset),
        .port_down(port_down), .port_reset(port_reset),
        .of_wr(of_wr), .of_data(of_data), .of_free(of_free), .of_reset(of_reset),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata), .lb_rdata(lb_rdata),
        .ready(ready),
        .hist_lb_req(hist_lb_req), .hist_lb_we(hist_lb_we), .hist_lb_addr(hist_lb_addr),
        .hist_lb_wdata(hist_lb_wdata), .hist_lb_rdata(hist_lb_rdata), .hist_ready(hist_ready));

    // CHECKS
    int c_order, c_bytes, c_header, c_sequence, c_free, c_counters, c_missing, c_ties, c_period,
        c_race, c_down_queue, c_full_buffer, c_double_bit, c_single_bit, c_flush, c_ready,
        c_line_rate, c_output, c_flush_count, c_hist_sums, c_hist_boundary;
    initial begin
        c_order = check_add("records in (stamp, port) order");
        c_bytes = check_add("record bytes exact");
        c_header = check_add("header fields");
        c_sequence = check_add("sequence numbers from zero");
        c_free = check_add("free count back to 2,048");
        c_counters = check_add("port counters match the model");
        c_missing = check_add("every missing frame counted as a drop");
        c_ties = check_add("equal stamps leave in port order");
        c_period = check_add("back-to-back releases within 6 cycles");
        c_race = check_add("end word then horizon word keeps the order");
        c_down_queue = check_add("down port's queue behind a jumbo leaves in order");
        c_full_buffer = check_add("full buffer drops whole frames");
        c_double_bit = check_add("double-bit link error pads the jumbo");
        c_single_bit = check_add("single-bit link error corrected");
        c_flush = check_add("flush returns every cell");
        c_ready = check_add("nothing taken before the free list is ready");
        c_line_rate = check_add("eight ports of 65-byte frames at line rate, no drop");
        c_output = check_add("output FIFO never overfilled");
        c_flush_count = check_add("flush counts the frames it drops");
        c_hist_sums = check_add("length bins of each port sum to its counted frames at each snapshot");
        c_hist_boundary = check_add("freeze and clear at line rate, each interval's bins equal to the counters' growth");
    end

    // TIME
    int unsigned cycle = 0;
    always @(posedge clk) cycle++;
    function automatic logic [63:0] now();
        return 64'(cycle) * 64'd11 + 64'd100_000;
    endfunction

    // CROSSING FIFO MODELS
    // Words are written into a staging queue and enter the 512-word FIFO model at one a cycle
    // while it has room, in order, as the receive side would write them.
    logic [71:0] stage [8][$];
    logic [71:0] xf [8][$];
    always @(negedge clk)
        for (int p = 0; p < 8; p++)
            if (stage[p].size() > 0 && xf[p].size() < XF_DEPTH && !xf_in_reset[p])
                xf[p].push_back(stage[p].pop_front());
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : crossing
            assign xf_valid[g] = (xf[g].size() > 0) && !xf_in_reset[g];
            assign xf_data[72*g +: 72] = (xf[g].size() > 0) ? xf[g][0] : 72'd0;
        end
    endgenerate

    // A pop moves the head DRIVE_DELAY after its edge, as the FIFO's registered output would,
    // because Verilator lets an always block on the edge change a queue before the cell core's
    // flip-flops of that edge have sampled xf_valid and xf_data.
    localparam realtime DRIVE_DELAY = 1ns;

    always @(posedge clk) begin
        logic [7:0] popped;
        popped = xf_pop;
        for (int p = 0; p < 8; p++)
            if (popped[p])
                check(c_ready, ready && xf[p].size() > 0, $sformatf("port %0d popped while not ready", p));
        #(DRIVE_DELAY);
        for (int p = 0; p < 8; p++)
            if (popped[p] && xf[p].size() > 0)
                void'(xf[p].pop_front());
    end

    // FRAME MODEL
    typedef struct { int port; logic [63:0] stamp; int length; byte bytes []; } frame_t;
    frame_t      awaiting [8][$];   // good frames not yet seen, in port order
    logic [63:0] last_stamp [8];
    bit          in_frame [8];      // generator is inside a frame on this port
    longint      expected_count [8][12];    // port counters
    int          skip_percent = 0;

    localparam K_FRAMES = 0, K_BYTES = 1, K_CRC = 2, K_RUNT = 3, K_OVERSIZE = 4, K_ABORT = 5,
               K_NO_CELL = 6, K_NO_DESCRIPTOR = 7, K_LOST = 8, K_OVERFLOW = 9, K_LOST_EVENTS = 10,
               K_FLUSH = 11;

    function automatic logic [71:0] word(input int p, input logic [1:0] kind, input logic [63:0] payload);
        int skipped;
        skipped = ($urandom_range(99) < skip_percent) ? $urandom_range(5, 1) : 0;
        expected_count[p][K_OVERFLOW] += skipped;
        return {kind, 6'(skipped), payload};
    endfunction

    function automatic logic [63:0] next_stamp(input int p, input logic [63:0] wanted);
        logic [63:0] stamp;
        stamp = (wanted > last_stamp[p]) ? wanted : last_stamp[p] + 1;
        last_stamp[p] = stamp;
        return stamp;
    endfunction

    function automatic frame_t new_frame(input int p, input int length, input logic [63:0] stamp);
        frame_t f;
        f.port = p;
        f.length = length;
        f.stamp = next_stamp(p, stamp);
        f.bytes = new[length];
        foreach (f.bytes[i])
            f.bytes[i] = byte'($urandom());
        return f;
    endfunction

    function automatic logic [63:0] data_word(input frame_t f, input int w);
        logic [63:0] data = 0;
        for (int b = 0; b < 8; b++)
            if (8 * w + b < f.length)
                data[8*b +: 8] = f.bytes[8 * w + b];
        return data;
    endfunction

    // Whole frame in one burst. A good frame is expected unless expect_good is 0.
    task automatic send(input int p, input int length, input logic [3:0] status, input bit expect_good,
                        input logic [63:0] stamp = 0);
        frame_t f;
        f = new_frame(p, length, stamp == 0 ? now() : stamp);
        stage[p].push_back(word(p, 2'd1, f.stamp));
        for (int w = 0; w < (length + 7) / 8; w++)
            stage[p].push_back(word(p, 2'd0, data_word(f, w)));
        stage[p].push_back(word(p, 2'd2, {44'd0, status, 2'd0, 14'(length)}));
        if (status == 0 && expect_good) begin
            awaiting[p].push_back(f);
            expected_count[p][K_FRAMES]++;
            expected_count[p][K_BYTES] += length;
        end else if (status[3]) expected_count[p][K_ABORT]++;
        else if (status[2]) expected_count[p][K_OVERSIZE]++;
        else if (status[1]) expected_count[p][K_RUNT]++;
        else if (status[0]) expected_count[p][K_CRC]++;
    endtask

    task automatic horizon_word(input int p);
        stage[p].push_back(word(p, 2'd3, next_stamp(p, now())));
    endtask

    // Idle ports send horizon words every 12 cycles, as the capture port does between frames
    bit horizons_on = 1;
    always @(negedge clk) if (horizons_on && cycle % 12 == 0)
        for (int p = 0; p < 8; p++)
            if (!in_frame[p] && !port_down[p] && stage[p].size() == 0 && xf[p].size() < 32)
                horizon_word(p);

    // OUTPUT FIFO MODEL
    logic [143:0] of_queue [$];
    int  drain_percent = 83;        // the link takes 75 M words a second of the 90 M cell cycles
    int  drained_line [3];
    int  last_write_cycle = 0;

    always @(posedge clk) begin
        int drained;
        drained = 0;
        if (of_wr) begin
            check(c_output, of_queue.size() < OF_DEPTH, "write into a full output FIFO");
            of_queue.push_back(of_data);
            last_write_cycle = cycle;
        end
        if (of_queue.size() > 0 && $urandom_range(99) < drain_percent) begin
            take_word(of_queue.pop_front());
            drained = 1;
        end
        drained_line[2] = drained_line[1];
        drained_line[1] = drained_line[0];
        drained_line[0] = drained;
        of_free <= 10'(OF_DEPTH - of_queue.size() - drained_line[0] - drained_line[1]);
    end

    // RECORD CHECKER
    logic [63:0] words [$];
    bit          in_record = 0;
    int          records = 0;
    logic [67:0] last_key = 0;
    int          missing [8];
    longint      missing_bytes [8];
    int          filler_records = 0;
    int          filler_cell = -1;
    bit          allow_filler = 0;
    bit          expect_previous_error = 0;
    int          header_cycles [$];
    int          header_ports [$];

    task automatic take_word(input logic [143:0] w);
        if (w[129]) begin
            check(c_header, !in_record, "header inside a record");
            words.delete();
            in_record = 1;
        end
        if (!in_record) begin
            check(c_header, 0, "word outside a record");
            return;
        end
        words.push_back(w[63:0]);
        if (w[128])
            words.push_back(w[127:64]);
        if (w[130]) begin
            compare_record();
            in_record = 0;
        end
    endtask

    task automatic compare_record();
        logic [63:0] w0;
        logic [63:0] stamp;
        int p;
        int length;
        frame_t f;
        int found;
        int first_filler;
        w0 = words[0];
        stamp = words[1];
        p = w0[18:16];
        length = w0[45:32];
        header_cycles.push_back(cycle);
        header_ports.push_back(p);
        check(c_header, w0[15:0] == 16'hC35A && w0[20] == 0 && w0[47:46] == 0
                        && w0[31:21] == 2 + (length + 7) / 8 && words.size() == w0[31:21],
              $sformatf("header %h with %0d words", w0, words.size()));
        check(c_sequence, w0[63:48] == 16'(records), $sformatf("sequence %0d, expected %0d", w0[63:48],
                                                              records));
        check(c_header, w0[19] == expect_previous_error, $sformatf("previous error bit %0b", w0[19]));
        expect_previous_error = 0;
        records++;
        check(c_order, {1'b0, stamp, 3'(p)} > last_key,
              $sformatf("port %0d stamp %0d after port %0d stamp %0d", p, stamp, last_key[2:0],
                        last_key[66:3]));
        last_key = {1'b0, stamp, 3'(p)};

        // frames of this port that never came are counted as missing
        found = -1;
        foreach (awaiting[p][i])
            if (found < 0 && awaiting[p][i].stamp == stamp)
                found = i;
        check(c_bytes, found >= 0, $sformatf("record port %0d stamp %0d matches no frame", p, stamp));
        if (found < 0)
            return;
        missing[p] += found;
        for (int i = 0; i < found; i++)
            missing_bytes[p] += awaiting[p].pop_front().length;
        f = awaiting[p].pop_front();
        check(c_header, length == f.length, $sformatf("length %0d, expected %0d", length, f.length));

        first_filler = -1;
        for (int i = 0; i < 8 * (words.size() - 2); i++) begin
            logic [7:0] got;
            logic [7:0] want;
            got = words[2 + i / 8][8 * (i % 8) +: 8];
            want = i < f.length ? f.bytes[i] : 8'h00;
            if (got !== want && first_filler < 0)
                first_filler = i;
        end
        if (first_filler >= 0 && allow_filler && first_filler % 64 == 0 && first_filler > 0) begin
            bit all_filler = 1;
            for (int i = first_filler; i < 8 * (words.size() - 2); i++)
                if (words[2 + i / 8][8 * (i % 8) +: 8] !== 8'hE7)
                    all_filler = 0;
            check(c_double_bit, all_filler, "bytes after the cut are not all filler");
            filler_records++;
            filler_cell = first_filler / 64;
            allow_filler = 0;
            expect_previous_error = 1;
        end else begin
            check(c_bytes, first_filler < 0, $sformatf("port %0d stamp %0d differs from byte %0d", p,
                                                       stamp, first_filler));
        end
    endtask

    // REGISTER ACCESS
    task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] value);
        @(negedge clk);
        lb_req = 1;
        lb_we = we;
        lb_addr = addr;
        lb_wdata = data;
        @(negedge clk);
        lb_req = 0;
        // The cell registers answer three cycles after lb_req, with lb_addr held
        repeat (2) @(negedge clk);
        value = lb_rdata;
    endtask

    function automatic logic [31:0] reg_read_value();
        return lb_rdata;
    endfunction

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        reg_access(1, addr, data, unused);
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
        reg_access(0, addr, 0, value);
    endtask

    // HISTOGRAM INTERVALS
    // A freeze and clear starts a new interval, whose frozen bins must equal the growth of the
    // counted frames from the previous one's snapshot to its own.
    longint hist_base [8];
    initial foreach (hist_base[p]) hist_base[p] = 0;

    task automatic counted_frames(output longint counted [8]);
        for (int p = 0; p < 8; p++) begin
            longint queued, no_cell, no_descriptor;
            counter_read(p, K_FRAMES, queued);
            counter_read(p, K_NO_CELL, no_cell);
            counter_read(p, K_NO_DESCRIPTOR, no_descriptor);
            counted[p] = queued + no_cell + no_descriptor;
        end
    endtask

    task automatic freeze_and_clear();
        logic [31:0] control;
        reg_write(12'h024, 32'h5);
        control = 32'h100;
        for (int poll = 0; poll < 1100 && control[8]; poll++)
            reg_read(12'h024, control);
        check(c_hist_boundary, !control[8], "sweep still in progress after 1,100 polls");
    endtask

    // Every frame of the interval is 65 bytes long, so all of them are in length bin 1
    task automatic check_interval(input string where);
        longint counted [8];
        bit same;
        same = 1;
        freeze_and_clear();
        counted_frames(counted);
        for (int p = 0; p < 8; p++) begin
            logic [31:0] bin0, bin1, bin1_high, bin2;
            hist_write(12'h000, 32'(2 * p));
            hist_read(12'h800, bin0);
            hist_read(12'h808, bin1);
            hist_read(12'h80C, bin1_high);
            hist_read(12'h810, bin2);
            if (bin0 != 0 || bin2 != 0 || bin1_high != 0 || bin1 != counted[p] - hist_base[p]) begin
                same = 0;
                $display("  %s: port %0d bin 1 holds %0d, counters grew by %0d (bins 0 and 2: %0d %0d)",
                         where, p, bin1, counted[p] - hist_base[p], bin0, bin2);
            end
            hist_base[p] = counted[p];
        end
        check(c_hist_boundary, same, $sformatf("%s: interval bins and counters differ", where));
    endtask

    // Target 5 answers four cycles after lb_req
    task automatic hist_read(input logic [11:0] addr, output logic [31:0] value);
        @(negedge clk);
        hist_lb_req = 1;
        hist_lb_we = 0;
        hist_lb_addr = addr;
        @(negedge clk);
        hist_lb_req = 0;
        repeat (3) @(negedge clk);
        value = hist_lb_rdata;
    endtask

    task automatic hist_write(input logic [11:0] addr, input logic [31:0] data);
        @(negedge clk);
        hist_lb_req = 1;
        hist_lb_we = 1;
        hist_lb_addr = addr;
        hist_lb_wdata = data;
        @(negedge clk);
        hist_lb_req = 0;
        repeat (3) @(negedge clk);
    endtask

    // Port counters are read from the snapshot copy, so every read follows a snapshot
    function automatic logic [11:0] counter_address(input int p, input int k);
        return 12'h100 + 12'(p * 'h80) + 12'(k * 8);
    endfunction

    task automatic snapshot();
        logic [31:0] control;
        reg_write(12'h024, 32'h1);
        control = 32'h100;
        // [8] also covers the histogram sweep, up to 4,096 cycles
        for (int poll = 0; poll < 1100 && control[8]; poll++)
            reg_read(12'h024, control);
        check(c_counters, !control[8], "snapshot copy or sweep still in progress after 1,100 polls");
    endtask

    task automatic counter_read(input int p, input int k, output longint value);
        logic [31:0] low, high;
        reg_read(counter_address(p, k), low);
        reg_read(counter_address(p, k) + 12'h4, high);
        value = {high, low};
    endtask

    // RELEASE MONITOR
    int pop_cycles [$];
    always @(posedge clk) if (|dut.pop) pop_cycles.push_back(cycle);

    // TASKS AND FUNCTIONS
    task automatic cycles(input int n);
        repeat (n) @(negedge clk);
    endtask

    function automatic int awaiting_total();
        int n = 0;
        for (int p = 0; p < 8; p++)
            n += awaiting[p].size();
        return n;
    endfunction

    // Waits for the crossing FIFOs to empty and the output to go quiet.
    // Frames still awaited allow a much longer quiet spell before giving up on them.
    task automatic quiesce(input int quiet_cycles = 3000);
        int limit;
        int start;
        limit = 400000;
        start = cycle;
        while (limit > 0) begin
            bit busy;
            int quiet;
            quiet = cycle - ((last_write_cycle > start) ? last_write_cycle : start);
            busy = of_queue.size() != 0 || in_record || quiet < quiet_cycles
                   || (awaiting_total() > 0 && quiet < 30000);
            for (int p = 0; p < 8; p++)
                if (stage[p].size() > 0 || xf[p].size() > 40)
                    busy = 1;
            if (!busy)
                break;
            @(negedge clk);
            limit--;
        end
    endtask

    task automatic check_free(input string where, input int expected_free = 2048);
        logic [31:0] value;
        reg_read(12'h004, value);
        check(c_free, value == expected_free, $sformatf("%s: FREE_COUNT %0d, expected %0d", where, value,
                                                        expected_free));
    endtask

    task automatic check_counters(input string where);
        longint value;
        bit same;
        same = 1;
        snapshot();
        for (int p = 0; p < 8; p++)
            for (int k = 0; k < 12; k++) begin
                longint want;
                want = expected_count[p][k];
                if (k == K_FRAMES)
                    want -= missing[p];
                if (k == K_BYTES)
                    want -= missing_bytes[p];
                if (k == K_NO_CELL || k == K_NO_DESCRIPTOR)
                    continue;
                counter_read(p, k, value);
                if (value != want) begin
                    same = 0;
                    $display("  %s: port %0d counter %0d reads %0d, expected %0d", where, p, k, value,
                             want);
                end
            end
        check(c_counters, same, $sformatf("%s: counters differ", where));

        // every good frame that never appeared is a counted drop
        same = 1;
        for (int p = 0; p < 8; p++) begin
            longint no_cell, no_descriptor;
            counter_read(p, K_NO_CELL, no_cell);
            counter_read(p, K_NO_DESCRIPTOR, no_descriptor);
            if (no_cell + no_descriptor != missing[p] + expected_count[p][K_NO_CELL]) begin
                same = 0;
                $display("  %s: port %0d missing %0d, drops %0d + %0d", where, p, missing[p],
                         no_cell, no_descriptor);
            end
        end
        check(c_missing, same, $sformatf("%s: missing frames and drop counters differ", where));

        // the frozen length bins hold exactly the frames counted up to the same snapshot
        same = hist_ready;
        for (int p = 0; p < 8; p++) begin
            longint counted, no_cell, no_descriptor, binned;
            logic [31:0] value;
            counter_read(p, K_FRAMES, counted);
            counter_read(p, K_NO_CELL, no_cell);
            counter_read(p, K_NO_DESCRIPTOR, no_descriptor);
            hist_write(12'h000, 32'(2 * p));
            binned = 0;
            for (int b = 0; b < 214; b++) begin
                hist_read(12'h800 + 12'(8 * b), value);
                binned += value;
                hist_read(12'h804 + 12'(8 * b), value);
                binned += longint'(value) << 32;
            end
            if (binned != counted + no_cell + no_descriptor - hist_base[p]) begin
                same = 0;
                $display("  %s: port %0d length bins sum to %0d, counters %0d + %0d + %0d less %0d",
                         where, p, binned, counted, no_cell, no_descriptor, hist_base[p]);
            end
        end
        begin
            logic [31:0] flags, missed;
            hist_read(12'h004, flags);
            hist_read(12'h00C, missed);
            if (flags != 0 || missed != 0)
                same = 0;
        end
        check(c_hist_sums, same, $sformatf("%s: histograms and counters differ", where));
    endtask

    // Frames still awaited after a quiet output are missing too
    task automatic settle_missing();
        for (int p = 0; p < 8; p++) begin
            missing[p] += awaiting[p].size();
            foreach (awaiting[p][i])
                missing_bytes[p] += awaiting[p][i].length;
            awaiting[p].delete();
        end
    endtask

    logic [31:0] value;
    int mark;
    int worst;
    int first_port;
    int cells_lost;

    initial begin
        void'($urandom(SEED));
        for (int p = 0; p < 8; p++) begin
            last_stamp[p] = 0;
            in_frame[p] = 0;
            missing[p] = 0;
            missing_bytes[p] = 0;
        end
        drained_line = '{0, 0, 0};
        cycles(4);
        rst = 0;

        // NOTHING TAKEN WHILE THE FREE LIST INITIALIZES
        in_frame[0] = 1;
        send(0, 100, 0, 1);
        in_frame[0] = 0;
        reg_write(12'h00C, 32'h0000_0100);
        cycles(1000);
        check(c_ready, !ready && xf[0].size() > 0, "words taken or ready during initialization");
        check(c_ready, port_reset == 0, "register write taken during initialization");
        for (int limit = 0; limit < 5000 && !ready; limit++)
            cycles(1);
        $display("ready after %0d cycles", cycle);
        check(c_ready, cycle > 2048 && cycle < 2100, $sformatf("ready at cycle %0d", cycle));

        // RANDOM TRAFFIC ON EVERY PORT
        skip_percent = 3;
        repeat (20000) begin
            @(negedge clk);
            for (int p = 0; p < 8; p++)
                if ($urandom_range(999) < 2) begin
                    int r;
                    r = $urandom_range(99);
                    if (r < 80)
                        send(p, $urandom_range(r < 5 ? 9017 : 1518, 64), 0, 1);
                    else if (r < 85)
                        send(p, $urandom_range(63, 1), 4'b0010, 0);
                    else if (r < 92)
                        send(p, $urandom_range(1518, 64), 4'b0001, 0);
                    else if (r < 96)
                        send(p, $urandom_range(1518, 1), 4'b1000, 0);
                    else
                        send(p, 9018, 4'b0100, 0);
                end
        end
        skip_percent = 0;
        quiesce();
        check(c_bytes, awaiting_total() == 0, $sformatf("%0d frames never seen", awaiting_total()));
        check_counters("random traffic");
        check_free("random traffic");
        $display("random traffic: %0d records", records);

        // EIGHT PORTS AT LINE RATE WITH 65-BYTE FRAMES
        // A 65-byte frame takes 85 byte times with preamble and gap, 680 ns or 61.2 cell cycles.
        begin
            real next_frame [8];
            int records_before;
            int deepest;
            int sent;
            records_before = records;
            deepest = 0;
            sent = 0;
            // a first freeze and clear while quiet, so every interval below holds 65-byte frames only
            begin
                longint counted [8];
                freeze_and_clear();
                counted_frames(counted);
                foreach (counted[p])
                    hist_base[p] = counted[p];
            end
            for (int p = 0; p < 8; p++)
                next_frame[p] = real'(cycle) + real'($urandom_range(60));
            fork
                repeat (30000) begin
                    @(negedge clk);
                    for (int p = 0; p < 8; p++) begin
                        if (real'(cycle) >= next_frame[p]) begin
                            send(p, 65, 0, 1);
                            sent++;
                            next_frame[p] += 61.2;
                        end
                        if (xf[p].size() + stage[p].size() > deepest)
                            deepest = xf[p].size() + stage[p].size();
                    end
                end
                // An event in the cycle after a write is the one a stage mismatch would misfile,
                // and each round has about one chance in eight of meeting one.
                repeat (24) begin
                    cycles($urandom_range(100, 600));
                    check_interval("line rate");
                end
            join
            // frames still inside the core when the stimulus stops: a few a port at most
            $display("line rate: %0d frames sent, %0d records out by the end of the window",
                     sent, records - records_before);
            check(c_line_rate, sent - (records - records_before) < 40,
                  $sformatf("%0d records behind at the end of the window", sent - (records - records_before)));
            quiesce();
            $display("line rate: %0d records of 65 bytes, deepest crossing FIFO %0d words",
                     records - records_before, deepest);
            check(c_line_rate, awaiting_total() == 0 && records - records_before > 3800 && deepest < XF_DEPTH,
                  $sformatf("%0d records, %0d frames missing, %0d words deep", records - records_before,
                            awaiting_total(), deepest));
        end
        check_counters("line rate");
        check_free("line rate");

        // EQUAL STAMPS ON SEVERAL PORTS
        mark = header_ports.size();
        begin
            logic [63:0] stamp;
            stamp = now() + 64'd500;
            send(6, 200, 0, 1, stamp);
            send(3, 64, 0, 1, stamp);
            send(5, 1000, 0, 1, stamp);
            send(1, 300, 0, 1, stamp);
            send(2, 80, 0, 1, stamp);
        end
        quiesce();
        check(c_ties, header_ports.size() == mark + 5, "not five records");
        if (header_ports.size() == mark + 5)
            check(c_ties, header_ports[mark] == 1 && header_ports[mark+1] == 2
                          && header_ports[mark+2] == 3 && header_ports[mark+3] == 5
                          && header_ports[mark+4] == 6, "tie order");

        // BACK-TO-BACK RELEASES FROM ONE PORT
        // Port 2's frames are stamped ahead of the others, so the merge waits for every horizon
        // to pass them and then releases the whole queue at once.
        drain_percent = 100;
        begin
            logic [63:0] stamp;
            stamp = now() + 64'd20_000;
            for (int i = 0; i < 40; i++)
                send(2, 64, 0, 1, stamp + 64'(i));
            cycles(100);
            mark = pop_cycles.size();
        end
        quiesce();
        worst = 0;
        for (int i = mark + 1; i < pop_cycles.size(); i++)
            if (pop_cycles[i] - pop_cycles[i-1] > worst)
                worst = pop_cycles[i] - pop_cycles[i-1];
        $display("one port back to back: %0d releases, longest gap %0d cycles", pop_cycles.size() - mark,
                 worst);
        check(c_period, pop_cycles.size() - mark == 40 && worst <= 6,
              $sformatf("%0d releases, longest gap %0d", pop_cycles.size() - mark, worst));
        drain_percent = 83;

        // END WORD, THEN A HORIZON WORD, INTO AN EMPTY DESCRIPTOR FIFO
        // Every other port's horizon passes both stamps within a few cycles, so only port 0's
        // placeholder holds port 1's record back.
        for (int trial = 0; trial < 20; trial++) begin
            logic [63:0] stamp;
            stamp = now() + 64'd1;
            mark = header_ports.size();
            in_frame[0] = 1;
            in_frame[1] = 1;
            // port 1 queues a frame stamped just after port 0's start
            send(1, 64, 0, 1, stamp + 1);
            stage[0].push_back(word(0, 2'd1, next_stamp(0, stamp)));
            cycles(40 + trial);
            begin
                frame_t f;
                f.port = 0;
                f.length = 64;
                f.stamp = stamp;
                f.bytes = new[64];
                foreach (f.bytes[i])
                    f.bytes[i] = byte'($urandom());
                for (int w = 0; w < 8; w++)
                    stage[0].push_back(word(0, 2'd0, data_word(f, w)));
                stage[0].push_back(word(0, 2'd2, 64'd64));
                stage[0].push_back(word(0, 2'd3, next_stamp(0, stamp + 64'd200)));
                awaiting[0].push_back(f);
                expected_count[0][K_FRAMES]++;
                expected_count[0][K_BYTES] += 64;
            end
            in_frame[1] = 0;
            cycles(400);
            in_frame[0] = 0;
            quiesce(300);
            check(c_race, header_ports.size() == mark + 2 && header_ports[mark] == 0
                          && header_ports[mark + 1] == 1, $sformatf("trial %0d", trial));
        end

        // A PORT GOES DOWN WITH ITS QUEUE BEHIND AN EARLIER JUMBO
        begin
            frame_t jumbo;
            logic [31:0] events;
            int left;
            in_frame[0] = 1;
            jumbo = new_frame(0, 9000, now());
            stage[0].push_back(word(0, 2'd1, jumbo.stamp));
            for (int i = 0; i < 60; i++) begin
                send(3, $urandom_range(200, 64), 0, 1);
                cycles(30);
            end
            // The 60 frames arrive at about five times line rate, so the writer may still be
            // behind. All of them must be queued before the loss.
            while (stage[3].size() > 0 || xf[3].size() > 0)
                cycles(1);
            cycles(30);
            // a frame in progress on port 3, then five more whole frames arriving with the loss
            in_frame[3] = 1;
            stage[3].push_back(word(3, 2'd1, next_stamp(3, now())));
            for (int w = 0; w < 20; w++)
                stage[3].push_back(word(3, 2'd0, 64'(w)));
            cycles(50);
            for (int i = 0; i < 5; i++)
                send(3, 100, 0, 0);
            port_down[3] = 1;
            expected_count[3][K_LOST] += 6;
            expected_count[3][K_LOST_EVENTS]++;
            mark = header_ports.size();
            // the jumbo trickles in at line rate, one word in six cycles
            for (int w = 0; w < (9000 + 7) / 8; w++) begin
                stage[0].push_back(word(0, 2'd0, data_word(jumbo, w)));
                cycles(6);
                if (w == 600) begin
                    check(c_down_queue, xf[3].size() == 0 && stage[3].size() == 0, "down port not drained");
                    // the receive side is reset as a unit after the drain
                    xf_in_reset[3] = 1;
                end
            end
            check(c_down_queue, header_ports.size() == mark, "records left before the jumbo ended");
            stage[0].push_back(word(0, 2'd2, 64'd9000));
            awaiting[0].push_back(jumbo);
            expected_count[0][K_FRAMES]++;
            expected_count[0][K_BYTES] += 9000;
            in_frame[0] = 0;
            quiesce();
            left = 0;
            for (int i = mark; i < header_ports.size(); i++)
                if (header_ports[i] == 3)
                    left++;
            check(c_down_queue, header_ports.size() > mark && header_ports[mark] == 0 && left == 60,
                  $sformatf("%0d of 60 queued records left", left));
            check(c_down_queue, awaiting[3].size() == 0, "queued frames of the down port lost");
            xf_in_reset[3] = 0;
            port_down[3] = 0;
            in_frame[3] = 0;
            snapshot();
            reg_read(counter_address(3, 10), events);
            check(c_down_queue, events == 1, $sformatf("LOST_CLOCK_EVENTS %0d", events));
        end
        check_counters("port down");
        check_free("port down");

        // FULL BUFFER: the link stops, every port keeps sending 1,500-byte frames
        drain_percent = 0;
        begin
            int dropped_before;
            dropped_before = 0;
            for (int p = 0; p < 8; p++)
                dropped_before += missing[p];
            repeat (15000) begin
                @(negedge clk);
                for (int p = 0; p < 8; p++)
                    if ($urandom_range(99) < 2 && stage[p].size() < 400)
                        send(p, 1500, 0, 1);
            end
            reg_read(12'h020, value);
            $display("full buffer: lowest free count %0d", value);
            check(c_full_buffer, value == 0, $sformatf("FREE_LOW %0d while the link is stopped", value));
            drain_percent = 83;
            quiesce();
            settle_missing();
            for (int p = 0; p < 8; p++)
                dropped_before -= missing[p];
            $display("full buffer: %0d frames dropped", -dropped_before);
            check(c_full_buffer, dropped_before < 0, "no frame dropped with the buffer full");
        end
        check_counters("full buffer");
        check_free("full buffer");

        // SINGLE-BIT LINK ERROR IN A JUMBO
        in_frame[4] = 1;
        begin
            frame_t jumbo;
            jumbo = new_frame(4, 9000, now());
            stage[4].push_back(word(4, 2'd1, jumbo.stamp));
            for (int w = 0; w < 1125; w++) begin
                stage[4].push_back(word(4, 2'd0, data_word(jumbo, w)));
                cycles(2);
                if (w == 500)
                    reg_write(12'h01C, 32'h5);
            end
            stage[4].push_back(word(4, 2'd2, 64'd9000));
            awaiting[4].push_back(jumbo);
            expected_count[4][K_FRAMES]++;
            expected_count[4][K_BYTES] += 9000;
        end
        in_frame[4] = 0;
        quiesce();
        reg_read(12'h010, value);
        check(c_single_bit, value == 1, $sformatf("LT_CORRECTED %0d", value));
        reg_read(12'h000, value);
        check(c_single_bit, value[1] == 0, "link-table alarm after a single-bit error");
        check_free("single-bit error");

        // DOUBLE-BIT LINK ERROR IN THE MIDDLE OF A JUMBO
        in_frame[4] = 1;
        allow_filler = 1;
        begin
            frame_t jumbo;
            jumbo = new_frame(4, 9000, now());
            stage[4].push_back(word(4, 2'd1, jumbo.stamp));
            for (int w = 0; w < 1125; w++) begin
                stage[4].push_back(word(4, 2'd0, data_word(jumbo, w)));
                cycles(2);
                if (w == 560)
                    reg_write(12'h01C, 32'h7);
            end
            stage[4].push_back(word(4, 2'd2, 64'd9000));
            awaiting[4].push_back(jumbo);
            expected_count[4][K_FRAMES]++;
            expected_count[4][K_BYTES] += 9000;
        end
        in_frame[4] = 0;
        send(5, 100, 0, 1);
        quiesce();
        check(c_double_bit, filler_records == 1 && filler_cell > 0 && !expect_previous_error,
              $sformatf("%0d filler records, cut at cell %0d", filler_records, filler_cell));
        $display("double-bit error: filler from cell %0d of 141", filler_cell);
        reg_read(12'h014, value);
        check(c_double_bit, value == 1, $sformatf("LT_UNCORRECTABLE %0d", value));
        reg_read(12'h000, value);
        check(c_double_bit, value[1] == 1, "no link-table alarm");
        cells_lost = 141 - filler_cell;
        check_free("double-bit error", 2048 - cells_lost);
        check_counters("double-bit error");

        // FLUSH GIVES THE UNREACHABLE CELLS BACK
        reg_write(12'h00C, 32'h1);
        check(c_flush, !ready, "ready right after the flush");
        for (int limit = 0; limit < 5000 && !ready; limit++)
            cycles(1);
        check(c_flush, ready, "not ready 5,000 cycles after the flush");
        check_free("after flush");
        reg_write(12'h008, 32'h2);
        reg_read(12'h000, value);
        check(c_flush, value[1] == 0, "alarm not cleared");
        repeat (500) begin
            @(negedge clk);
            for (int p = 0; p < 8; p++)
                if ($urandom_range(999) < 10)
                    send(p, $urandom_range(600, 64), 0, 1);
        end
        quiesce();
        check(c_flush, awaiting_total() == 0, "frames lost after the flush");
        check_counters("after flush");

        // FLUSH COUNTS THE FRAMES IT DROPS
        // A frame in progress on port 0 holds the merge, so the frames of ports 1 to 3 stay queued
        // in their descriptor FIFOs. The flush drops all of them, each counted once in DROP_FLUSH
        // after FRAMES_QUEUED has already counted the queued ones.
        begin
            frame_t held;
            int queued [8];
            logic [31:0] flushed;
            in_frame[0] = 1;
            held = new_frame(0, 1000, now());
            stage[0].push_back(word(0, 2'd1, held.stamp));
            for (int w = 0; w < 40; w++)
                stage[0].push_back(word(0, 2'd0, data_word(held, w)));
            cycles(100);
            for (int p = 0; p < 8; p++)
                queued[p] = 0;
            for (int i = 0; i < 12; i++) begin
                send(1 + i % 3, $urandom_range(300, 64), 0, 1);
                queued[1 + i % 3]++;
                cycles(40);
            end
            cycles(2000);
            for (int p = 1; p < 4; p++)
                check(c_flush_count, awaiting[p].size() == queued[p], $sformatf("port %0d released early", p));
            reg_write(12'h00C, 32'h1);
            for (int limit = 0; limit < 5000 && !ready; limit++)
                cycles(1);
            snapshot();
            for (int p = 0; p < 8; p++) begin
                awaiting[p].delete();
                expected_count[p][K_FLUSH] += (p == 0) ? 1 : queued[p];
                reg_read(counter_address(p, 11), flushed);
                check(c_flush_count, flushed == 32'((p == 0) ? 1 : queued[p]),
                      $sformatf("port %0d DROP_FLUSH %0d, expected %0d", p, flushed,
                                (p == 0) ? 1 : queued[p]));
            end
            // the rest of the cut frame is skipped up to its end word without a count
            stage[0].push_back(word(0, 2'd2, 64'd1000));
            in_frame[0] = 0;
            quiesce();
            check(c_flush_count, awaiting_total() == 0, "frames lost after the counted flush");
        end
        check_counters("counted flush");
        check_free("end");
        report();
    end

endmodule

`default_nettype wire
