// Held flag of one side of a unit reset that two clock domains share.
`default_nettype none

module unit_hold #(
    parameter COPY = 0                  // 1 gives hold_copy a flop of its own
) (
    input  wire clk,
    input  wire rst,                // this side's reset
    input  wire other_rst,          // the other side's reset, of any length
    input  wire other_hold,         // the other side's held flag
    output reg  hold,               // clears this side's registers through their asynchronous reset
    output wire hold_copy           // the same flag, for logic placed away from those registers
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

    // HELD FLAG COPY
    // A second flop with the same flag, for loads far from the registers that the first clears.
    // It holds the flag inverted, so synthesis does not merge it with the first.
    generate
        if (COPY) begin : copy_flop
            reg hold_n;

            always @(posedge clk or posedge rst)
                if (rst)
                    hold_n <= 1'b0;
                else
                    hold_n <= ~(other_reset_seen[1] | waiting);

            assign hold_copy = ~hold_n;
        end else begin : no_copy
            assign hold_copy = hold;
        end
    endgenerate

endmodule

`default_nettype wire
