// Register-bus bridge from the reference clock into one far clock domain.
`default_nettype none

module reg_bridge #(
    parameter TIMEOUT_CYCLES = 1024,
    parameter READ_LATENCY = 1          // far cycles from lb_req to valid lb_rdata, at least 1
) (
    input  wire        ref_clk,
    input  wire        ref_rst,
    input  wire        req,             // held until ack
    input  wire        we,
    input  wire [11:0] addr,
    input  wire [31:0] wdata,
    output reg         ack,
    output reg  [31:0] rdata,
    output reg         err,

    input  wire        far_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire        far_rst,         // also read on far edges, to refuse a request it meets
    /* verilator lint_on SYNCASYNCNET */
    input  wire        far_ready,
    output reg         lb_req,
    output reg         lb_we,
    output reg  [11:0] lb_addr,
    output reg  [31:0] lb_wdata,
    input  wire [31:0] lb_rdata
);

    // UNIT RESET
    // A reset on either side holds both. Each side sees the other side's reset through a catch
    // flop and two flops of its own clock, so neither reads a level that the other domain sets
    // asynchronously. The toggle pair restarts from zero only with the near side, because a far
    // reset alone must not flip the acknowledge that the near side compares.
    wire near_hold;
    wire near_reset_seen;                 // in the far domain, low during a far reset
    wire far_reset_caught;
    wire near_reset_caught;

    reset_sync #(.STAGES(1)) far_reset_catch (.clk(ref_clk), .rst_in(far_rst), .rst_out(far_reset_caught));
    sync_bits #(.RESET_VALUE(1'b1)) far_reset_to_near (
        .clk(ref_clk), .rst(ref_rst), .d(far_reset_caught), .q(near_hold));

    reset_sync #(.STAGES(1)) near_reset_catch (.clk(far_clk), .rst_in(ref_rst), .rst_out(near_reset_caught));
    sync_bits near_reset_to_far (.clk(far_clk), .rst(far_rst), .d(near_reset_caught), .q(near_reset_seen));

    // NEAR SIDE
    reg         request_toggle;
    reg  [11:0] request_addr;
    reg         request_we;
    reg  [31:0] request_wdata;
    wire        ack_sync;
    wire        ready_sync;
    reg         far_ack_toggle;
    reg  [31:0] far_rdata;
    reg         far_refused;          // acknowledged without the access being done

    sync_bits ack_to_near (.clk(ref_clk), .rst(ref_rst), .d(far_ack_toggle), .q(ack_sync));
    sync_bits ready_to_near (.clk(ref_clk), .rst(ref_rst), .d(far_ready), .q(ready_sync));

    localparam TIMER_BITS = $clog2(TIMEOUT_CYCLES);
    /* verilator lint_off WIDTHTRUNC */
    localparam [TIMER_BITS-1:0] TIMER_LAST = TIMEOUT_CYCLES - 1;
    /* verilator lint_on WIDTHTRUNC */
    reg                  waiting;
    reg                  stuck;            // timed out, late acknowledge still owed
    reg [TIMER_BITS-1:0] timer;

    // A request in flight when the far side is reset is answered by that side's refusal, which
    // its reset sends, and never by the held flag, so the answer always says what was done.
    wire acknowledged = ack_sync == request_toggle;
    wire start = req && !ack && !waiting;
    wire launch = start && !near_hold && !stuck && ready_sync && acknowledged;
    wire timed_out = waiting && !acknowledged && timer == TIMER_LAST;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst)
            request_toggle <= 1'b0;
        else if (launch)
            request_toggle <= ~request_toggle;

    always @(posedge ref_clk)
        if (launch) begin
            request_addr <= addr;
            request_we <= we;
            request_wdata <= wdata;
        end

    // A late acknowledge ends the time-out state. The request stays abandoned meanwhile, so the
    // far side acknowledges it without doing it.
    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst)
            stuck <= 1'b0;
        else if (timed_out)
            stuck <= 1'b1;
        else if (!waiting && acknowledged)
            stuck <= 1'b0;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            waiting <= 1'b0;
            timer <= 0;
            ack <= 1'b0;
            err <= 1'b0;
            rdata <= 32'd0;
        end else begin
            // The answer word is cleared after its acknowledge, so a refusal needs no load of it
            // and the word's enable does not wait for the address decode.
            ack <= 1'b0;
            if (ack)
                rdata <= 32'd0;
            if (waiting) begin
                timer <= timer + 1'b1;
                if (acknowledged || timed_out) begin
                    waiting <= 1'b0;
                    ack <= 1'b1;
                    err <= !acknowledged || far_refused;
                    rdata <= (!acknowledged || far_refused || request_we) ? 32'd0 : far_rdata;
                end
            end else if (start) begin
                timer <= 0;
                if (launch)
                    waiting <= 1'b1;
                else begin
                    ack <= 1'b1;
                    err <= 1'b1;
                end
            end
        end

    // FAR SIDE
    // A request is acted on after it has been pending for three cycles, by when an abandon
    // raised before a stop of far_clk has crossed too. A request that finds the far domain
    // not ready or abandoned is acknowledged as refused and never done.
    wire       request_sync;
    wire       abandon_sync;
    reg        request_seen;
    reg  [1:0] pending_cycles;
    reg  [1:0] far_phase;
    localparam WAIT_BITS = READ_LATENCY > 2 ? $clog2(READ_LATENCY) : 1;
    /* verilator lint_off WIDTHTRUNC */
    localparam [WAIT_BITS-1:0] WAIT_LAST = READ_LATENCY - 1;
    /* verilator lint_on WIDTHTRUNC */
    reg  [WAIT_BITS-1:0] far_wait;

    // The request toggle has no reset here, so a far reset can refuse what it meets
    sync_bits request_to_far (.clk(far_clk), .rst(1'b0), .d(request_toggle), .q(request_sync));
    sync_bits abandon_to_far (.clk(far_clk), .rst(far_rst), .d(stuck), .q(abandon_sync));

    wire pending = request_sync != request_seen;
    wire decide = far_phase == 2'd0 && pending && pending_cycles == 2'd2 && !near_reset_seen;
    wire accept = decide && far_ready && !abandon_sync;
    wire finish = far_phase == 2'd2;

    // Held at once by the far reset, and from a far edge by the near side's
    reg far_hold;

    always @(posedge far_clk or posedge far_rst)
        if (far_rst)
            far_hold <= 1'b1;
        else
            far_hold <= near_reset_seen;

    // Request fields are stable from the toggle flip until the acknowledge returns.
    always @(posedge far_clk or posedge far_hold)
        if (far_hold) begin
            pending_cycles <= 2'd0;
            far_phase <= 2'd0;
            far_wait <= {WAIT_BITS{1'b0}};
            lb_req <= 1'b0;
            lb_we <= 1'b0;
            lb_addr <= 12'd0;
            lb_wdata <= 32'd0;
        end else begin
            lb_req <= 1'b0;
            case (far_phase)
                2'd0:
                    if (!pending || decide)
                        pending_cycles <= 2'd0;
                    else
                        pending_cycles <= pending_cycles + 2'd1;
                2'd1:
                    if (far_wait == WAIT_LAST)
                        far_phase <= 2'd2;
                    else
                        far_wait <= far_wait + 1'b1;
                default:
                    far_phase <= 2'd0;
            endcase
            if (accept) begin
                lb_req <= 1'b1;
                lb_we <= request_we;
                lb_addr <= request_addr;
                lb_wdata <= request_wdata;
                far_phase <= 2'd1;
                far_wait <= {WAIT_BITS{1'b0}};
            end
        end

    // The toggle pair and the answer. A far reset acknowledges as refused whatever request meets
    // it, so every launch gets exactly one answer and nothing pending is done after the reset.
    always @(posedge far_clk)
        if (near_reset_seen) begin
            request_seen <= 1'b0;
            far_ack_toggle <= 1'b0;
        end else if (far_rst) begin
            request_seen <= request_sync;
            far_ack_toggle <= request_sync;
            far_refused <= 1'b1;
        end else begin
            if (decide) begin
                request_seen <= request_sync;
                far_refused <= !accept;
            end
            if (decide && !accept) begin
                far_rdata <= 32'd0;
                far_ack_toggle <= ~far_ack_toggle;
            end
            if (finish) begin
                far_rdata <= lb_rdata;
                far_ack_toggle <= ~far_ack_toggle;
            end
        end

endmodule

`default_nettype wire
