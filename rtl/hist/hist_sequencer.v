// Read-modify-write sequencer of one port's length and inter-arrival histograms.
`default_nettype none

module hist_sequencer #(
    parameter integer PORT = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        clearing,            // reset clear, one word a cycle
    input  wire        clear_high,          // frozen half of the reset clear

    input  wire        push,
    input  wire [7:0]  push_length_bin,
    input  wire [7:0]  push_interval_bin,   // 255 when the frame has no interval

    input  wire        marker,              // behind every event pushed before this cycle
    input  wire        mode_freeze,
    input  wire        mode_rewrite,
    input  wire [34:0] rewrite_value,
    input  wire        rewrite_saturated,   // rewrite_value is 2^35 - 1

    input  wire        slot,                // a register read owns the read ports
    input  wire [1:0]  slot_select,         // and reads the frozen bin of this histogram
    input  wire [7:0]  slot_bin,
    output wire [69:0] frozen_words,        // two cycles after the slot, zero unless selected

    output wire        busy,
    output reg  [1:0]  live_flags,
    output reg  [1:0]  frozen_flags
);

    // Histogram 0 of a port counts lengths, histogram 1 intervals
    localparam [7:0] LENGTH_BINS = 8'd214;
    localparam [7:0] INTERVAL_BINS = 8'd170;

    // EVENT QUEUE
    // Pointers run modulo 8 over four entries, so equal pointers mean empty and a difference of
    // four means full.

    localparam DEPTH = 4;

    reg  [15:0] entry [0:DEPTH-1];          // interval bin, length bin
    reg  [2:0]  head;
    reg  [2:0]  tail;
    wire        take_event;

    wire        empty = head == tail;
    wire        full = (head ^ tail) == 3'b100;
    wire [15:0] head_entry = entry[head[1:0]];

    always @(posedge clk)
        if (push)
            entry[tail[1:0]] <= {push_interval_bin, push_length_bin};

    always @(posedge clk)
        if (rst) begin
            head <= 3'd0;
            tail <= 3'd0;
        end else begin
            if (push)
                tail <= tail + 3'd1;
            if (take_event)
                head <= head + 3'd1;
        end

    // MARKER
    // A marker takes no queue entry. It keeps the tail pointer of its cycle and is due when the
    // head reaches it. A strobe while busy is ignored, so one marker at most is pending.

    reg        marker_pending;
    reg  [2:0] marker_tail;
    reg        phase;
    reg        sweep_active;
    wire       take_marker;

    always @(posedge clk)
        if (rst)
            marker_pending <= 1'b0;
        else if (marker)
            marker_pending <= 1'b1;
        else if (take_marker)
            marker_pending <= 1'b0;

    always @(posedge clk)
        if (marker)
            marker_tail <= tail;

    assign busy = marker_pending | sweep_active;

    // OPERATION CHOICE
    // One operation at a time: the next one is chosen only when the last one has no read in flight,
    // which is also the cycle of its live writes at the earliest.

    reg  [1:0] reads_left;
    reg        latch_valid, latch_second;
    reg        out_valid, out_second;
    reg  [7:0] sweep_bin;
    reg [15:0] op_bins;                     // interval bin, length bin
    reg        op_event;

    wire       idle = reads_left == 2'd0 && !latch_valid && !out_valid;
    wire       sweep_done = sweep_bin == LENGTH_BINS;

    assign take_marker = idle && marker_pending && head == marker_tail;
    assign take_event = idle && !take_marker && !empty;
    wire   take_sweep = idle && !marker_pending && empty && sweep_active && !sweep_done;

    // The reset clear walks op_bins through every bin twice, one a cycle, behind sweep_bin.
    always @(posedge clk)
        if (rst) begin
            op_bins <= 16'd0;
            sweep_bin <= 8'd1;
        end else if (clearing) begin
            op_bins <= {sweep_bin, sweep_bin};
            sweep_bin <= sweep_bin + 8'd1;
        end else if (take_marker) begin
            sweep_bin <= 8'd0;
        end else if (take_event) begin
            op_bins <= head_entry;
        end else if (take_sweep) begin
            op_bins <= {sweep_bin, sweep_bin};
            sweep_bin <= sweep_bin + 8'd1;
        end

    always @(posedge clk)
        if (take_event || take_sweep)
            op_event <= take_event;

    // READS
    // Every operation reads its live words twice. The first copy goes to the frozen write and
    // decides the phase, the second is the one counted. A register read slot delays a read.

    wire issue = reads_left != 2'd0 && !slot;

    always @(posedge clk)
        if (rst) begin
            reads_left <= 2'd0;
            latch_valid <= 1'b0;
            latch_second <= 1'b0;
            out_valid <= 1'b0;
            out_second <= 1'b0;
        end else begin
            if (take_event || take_sweep)
                reads_left <= 2'd2;
            else if (issue)
                reads_left <= reads_left - 2'd1;
            latch_valid <= issue;
            latch_second <= reads_left == 2'd1;
            out_valid <= latch_valid;
            out_second <= latch_second;
        end

    // PHASE AND SWEEP

    always @(posedge clk)
        if (rst) begin
            phase <= 1'b0;
            sweep_active <= 1'b0;
        end else begin
            if (take_marker) begin
                phase <= ~phase;
                sweep_active <= 1'b1;
            end
            // The last sweep step writes in this idle cycle at the latest
            if (idle && !take_marker && sweep_done)
                sweep_active <= 1'b0;
        end

    // HISTOGRAMS
    // The sweep runs over the length layout. The interval block RAM reads the bins beyond its own
    // layout then but never writes them, and an event without an interval is one on bin 255.

    wire [71:0] ram_words;
    wire [1:0]  writing;
    wire [17:0] write_addresses;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : histograms
            wire [7:0]  op_bin = op_bins[8*k +: 8];
            wire [35:0] ram_word = ram_words[36*k +: 36];
            reg  [35:0] write_word;
            reg         stale;
            reg         count_saturated;
            reg         freeze_write;
            reg         live_write;

            wire        counts = k == 0 || op_bin < INTERVAL_BINS;
            wire        stale_now = ram_word[35] != phase;
            wire        rewrite_now = out_second && stale && mode_rewrite;
            wire [34:0] counted;
            wire        saturated = rewrite_now ? rewrite_saturated : count_saturated;
            wire        increment = out_second && op_event && counts && !saturated;

            hist_count update (
                .stored(ram_word[34:0]), .rewrite_value(rewrite_value), .rewrite(rewrite_now),
                .increment(increment), .result(counted));

            // write_word stays zero through the reset clear, because nothing is read then
            always @(posedge clk)
                if (rst)
                    write_word <= 36'd0;
                else if (out_valid)
                    write_word <= {phase, counted};

            always @(posedge clk)
                if (out_valid && !out_second) begin
                    stale <= stale_now;
                    count_saturated <= &ram_word[34:0];
                end

            always @(posedge clk)
                if (rst) begin
                    freeze_write <= 1'b0;
                    live_write <= 1'b0;
                end else begin
                    freeze_write <= out_valid && !out_second && counts && stale_now && mode_freeze;
                    live_write <= out_valid && out_second && counts && (op_event || stale);
                end

            always @(posedge clk)
                if (rst) begin
                    live_flags[k] <= 1'b0;
                    frozen_flags[k] <= 1'b0;
                end else if (take_marker) begin
                    if (mode_freeze)
                        frozen_flags[k] <= live_flags[k];
                    if (mode_rewrite)
                        live_flags[k] <= 1'b0;
                end else if (out_valid && out_second && op_event && counts && saturated) begin
                    live_flags[k] <= 1'b1;
                end

            // BLOCK RAM
            // A slot reads the frozen bin of the selected histogram and word 511 elsewhere. Word
            // 511 is frozen bin 255, outside every layout, so it holds zero and the unit can OR
            // the outputs.
            assign writing[k] = clearing | freeze_write | live_write;
            assign write_addresses[9*k +: 9] = {clearing ? clear_high : freeze_write, op_bin};
            wire [8:0] read_address = {slot, slot_select[k] ? slot_bin : op_bin | {8{slot}}};

            hist_ram ram (
                .clk(clk),
                .write(writing[k]), .write_address(write_addresses[9*k +: 9]),
                .write_data(write_word),
                .read(slot | reads_left != 2'd0), .read_address(read_address),
                .read_data(ram_words[36*k +: 36]));

            assign frozen_words[35*k +: 35] = ram_word[34:0];
        end
    endgenerate

`ifndef SYNTHESIS
    // CHECKS
    integer c;
    always @(posedge clk)
        if (!rst) begin
            if (push && full && !take_event)
                $fatal(1, "hist_unit: event queue of port %0d overflows", PORT);
            if (push && push_length_bin >= LENGTH_BINS)
                $fatal(1, "hist_unit: length bin %0d of port %0d lies outside the layout",
                       push_length_bin, PORT);
            if (push && push_interval_bin >= INTERVAL_BINS && push_interval_bin != 8'hFF)
                $fatal(1, "hist_unit: interval bin %0d of port %0d lies outside the layout",
                       push_interval_bin, PORT);
            if (marker && busy)
                $fatal(1, "hist_unit: marker for port %0d while a marker or sweep is pending",
                       PORT);
            for (c = 0; c < 2; c = c + 1) begin
                if (issue && writing[c]
                    && write_addresses[9*c +: 9] == {1'b0, op_bins[8*c +: 8]})
                    $fatal(1, "hist_unit: histogram %0d reads bin %0d while writing it",
                           2 * PORT + c, op_bins[8*c +: 8]);
                if (out_valid && ^ram_words[36*c +: 36] === 1'bx)
                    $fatal(1, "hist_unit: histogram %0d read an unknown word at bin %0d",
                           2 * PORT + c, op_bins[8*c +: 8]);
            end
        end
`endif

endmodule

`default_nettype wire
