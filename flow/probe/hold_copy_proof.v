// Proof that a unit_hold's copy of the held flag equals the flag in every cycle.
`default_nettype none

module hold_copy_proof (
    input wire clk,
    input wire rst,
    input wire other_rst,
    input wire other_hold
);

    wire hold;
    wire hold_copy;

    unit_hold #(.COPY(1)) side (.clk(clk), .rst(rst), .other_rst(other_rst), .other_hold(other_hold),
                                .hold(hold), .hold_copy(hold_copy));

    always @*
        assert (hold_copy == hold);

endmodule

`default_nettype wire
