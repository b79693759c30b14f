// Held flag of one side of a unit reset that two clock domains share.
`default_nettype none

module unit_hold (
    input  wire clk,
    input  wire rst,                // this side's reset
    input  wire other_rst,          // the other side's reset, of any length
    input  wire other_hold,         // the other side's held flag
    output reg  hold                // clears this side's registers through their asynchronous reset
);

    // OTHER SIDE'S RESET
    // Caught at once, so a pulse shorter than a cycle still holds this side, and read through two
    // flops, so the hold rises on an edge of this clock. Both synchronizers run through this side's
    // own reset, so its release waits for nothing stale.
    wire other_reset_caught;
    (* async_reg = "true" *) reg [1:0] other_reset_seen;

    reset_sync #(.STAGES(1)) other_reset_catch (.clk(clk), .rst_in(other_rst), .rst_out(other_reset_caught));

    always @(posedge clk)
        other_reset_seen <= {other_reset_seen[0], other_reset_caught};

    // OWN RESET
    // After its own reset this side stays held until it has seen the other side's flag, which
    // rises on the edge that clears the other side's pointers. The synchronized copies of those
    // pointers here have flushed by then, whatever the two clocks and however short the reset.
    wire other_hold_caught;
    wire other_hold_seen;
    reg  waiting;

    reset_sync #(.STAGES(1)) other_hold_catch (.clk(clk), .rst_in(other_hold), .rst_out(other_hold_caught));
    sync_bits other_hold_to_here (.clk(clk), .rst(1'b0), .d(other_hold_caught), .q(other_hold_seen));

    always @(posedge clk or posedge rst)
        if (rst)
            waiting <= 1'b1;
        else
            waiting <= waiting & ~other_hold_seen;

    always @(posedge clk or posedge rst)
        if (rst)
            hold <= 1'b1;
        else
            hold <= other_reset_seen[1] | waiting;

endmodule

`default_nettype wire
