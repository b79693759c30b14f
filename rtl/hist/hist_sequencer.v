// Read-modify-write sequencer of one histogram, with its event queue and block RAM.
`default_nettype none

module hist_sequencer #(
    parameter integer BINS = 214,           // bins of the layout, the rest are never touched
    parameter integer HISTOGRAM = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        clearing,            // reset clear, one word a cycle
    input  wire        clear_high,          // frozen half of the reset clear

    input  wire        push,
    input  wire [7:0]  push_bin,

    input  wire        marker,              // behind every event pushed before this cycle
    input  wire        mode_freeze,
    input  wire        mode_rewrite,
    input  wire [34:0] rewrite_value,
    input  wire        rewrite_saturated,   // rewrite_value is 2^35 - 1

    input  wire        slot,                // a register read owns the read port
    input  wire        slot_select,         // and reads this histogram's frozen bin
    input  wire [7:0]  slot_bin,
    output wire [34:0] frozen_word,         // two cycles after the slot, zero unless selected

    output wire        busy,
    output reg         live_flag,
    output reg         frozen_flag
);

    // EVENT QUEUE
    // Pointers run modulo 8 over four entries, so equal pointers mean empty and a difference of
    // four means full.

    localparam DEPTH = 4;
    localparam [7:0] SWEEP_END = BINS[7:0];

    reg  [7:0] entry [0:DEPTH-1];
    reg  [2:0] head;
    reg  [2:0] tail;
    wire       take_event;

    wire       empty = head == tail;
    wire       full = (head ^ tail) == 3'b100;

    always @(posedge clk)
        if (push)
            entry[tail[1:0]] <= push_bin;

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
    // which is also the cycle of its live write at the earliest.

    reg  [1:0] reads_left;
    reg        latch_valid, latch_second;
    reg        out_valid, out_second;
    reg  [7:0] op_bin;
    reg  [7:0] sweep_bin;
    reg        op_event;

    wire       idle = reads_left == 2'd0 && !latch_valid && !out_valid;
    wire       sweep_done = sweep_bin == SWEEP_END;

    assign take_marker = idle && marker_pending && head == marker_tail;
    assign take_event = idle && !take_marker && !empty;
    wire   take_sweep = idle && !marker_pending && empty && sweep_active && !sweep_done;

    // The reset clear walks op_bin through every bin twice, one a cycle, behind sweep_bin.
    always @(posedge clk)
        if (rst) begin
            op_bin <= 8'd0;
            sweep_bin <= 8'd1;
        end else if (clearing) begin
            op_bin <= sweep_bin;
            sweep_bin <= sweep_bin + 8'd1;
        end else if (take_marker) begin
            sweep_bin <= 8'd0;
        end else if (take_event) begin
            op_bin <= entry[head[1:0]];
        end else if (take_sweep) begin
            op_bin <= sweep_bin;
            sweep_bin <= sweep_bin + 8'd1;
        end

    always @(posedge clk)
        if (take_event || take_sweep)
            op_event <= take_event;

    // READS
    // Every operation reads its live word twice. The first copy goes to the frozen write and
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

    // COUNT
    wire [35:0] ram_word;
    reg  [35:0] write_word;
    reg         stale;
    reg         count_saturated;
    reg         freeze_write;
    reg         live_write;

    wire        stale_now = ram_word[35] != phase;
    wire        rewrite_now = out_second && stale && mode_rewrite;
    wire [34:0] counted;
    wire        saturated = rewrite_now ? rewrite_saturated : count_saturated;
    wire        increment = out_second && op_event && !saturated;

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
            freeze_write <= out_valid && !out_second && stale_now && mode_freeze;
            live_write <= out_valid && out_second && (op_event || stale);
        end

    // PHASE, SWEEP AND FLAGS

    always @(posedge clk)
        if (rst) begin
            phase <= 1'b0;
            sweep_active <= 1'b0;
            live_flag <= 1'b0;
            frozen_flag <= 1'b0;
        end else begin
            if (take_marker) begin
                phase <= ~phase;
                sweep_active <= 1'b1;
                if (mode_freeze)
                    frozen_flag <= live_flag;
                if (mode_rewrite)
                    live_flag <= 1'b0;
            end
            // The last sweep step writes in this idle cycle at the latest
            if (idle && !take_marker && sweep_done)
                sweep_active <= 1'b0;
            if (out_valid && out_second && op_event && saturated)
                live_flag <= 1'b1;
        end

    // BLOCK RAM
    // A slot reads the frozen bin of the selected histogram and word 511 elsewhere. Word 511 is
    // frozen bin 255, outside every layout, so it holds zero and the unit can OR the outputs.

    wire       write = clearing | freeze_write | live_write;
    wire [8:0] write_address = {clearing ? clear_high : freeze_write, op_bin};
    wire [8:0] read_address = {slot, slot_select ? slot_bin : op_bin | {8{slot}}};

    hist_ram ram (
        .clk(clk),
        .write(write), .write_address(write_address), .write_data(write_word),
        .read(slot | reads_left != 2'd0), .read_address(read_address), .read_data(ram_word));

    assign frozen_word = ram_word[34:0];

`ifndef SYNTHESIS
    // CHECKS
    always @(posedge clk)
        if (!rst) begin
            if (push && full && !take_event)
                $fatal(1, "hist_unit: event queue of histogram %0d overflows", HISTOGRAM);
            if (push && push_bin >= SWEEP_END)
                $fatal(1, "hist_unit: bin %0d of histogram %0d lies outside its layout", push_bin,
                       HISTOGRAM);
            if (marker && busy)
                $fatal(1, "hist_unit: marker for histogram %0d while a marker or sweep is pending",
                       HISTOGRAM);
            if (issue && write && write_address == {1'b0, op_bin})
                $fatal(1, "hist_unit: histogram %0d reads bin %0d while writing it", HISTOGRAM,
                       op_bin);
            if (out_valid && !clearing && ^ram_word === 1'bx)
                $fatal(1, "hist_unit: histogram %0d read an unknown word at bin %0d", HISTOGRAM,
                       op_bin);
        end
`endif

endmodule

`default_nettype wire
