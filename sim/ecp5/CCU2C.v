// Behavioural model of the ECP5 CCU2C carry cell, written for simulation only.
`timescale 1ps/1ps
`default_nettype none

// The INJECT1 strings differ in length
/* verilator lint_off WIDTHEXPAND */

module CCU2C #(
    parameter [15:0] INIT0 = 16'h0000,
    parameter [15:0] INIT1 = 16'h0000,
    parameter INJECT1_0 = "YES",
    parameter INJECT1_1 = "YES"
) (
    input  wire CIN,
    input  wire A0, B0, C0, D0,
    input  wire A1, B1, C1, D1,
    output wire S0, S1,
    output wire COUT
);

    // Each half is a LUT4 whose output propagates the carry. Where it is low, the carry out is the
    // LUT's value at C = D = 0 (the generate term). INJECT1 "YES" keeps the carry in out of the sum
    // and the generate term out of the carry.
    wire inject_0 = INJECT1_0 == "YES";
    wire inject_1 = INJECT1_1 == "YES";

    wire propagate_0 = INIT0[{D0, C0, B0, A0}];
    wire generate_0 = INIT0[{2'b00, B0, A0}];
    wire carry_0 = propagate_0 ? CIN : (!inject_0 && generate_0);
    assign S0 = propagate_0 ^ (!inject_0 && CIN);

    wire propagate_1 = INIT1[{D1, C1, B1, A1}];
    wire generate_1 = INIT1[{2'b00, B1, A1}];
    assign COUT = propagate_1 ? carry_0 : (!inject_1 && generate_1);
    assign S1 = propagate_1 ^ (!inject_1 && carry_0);

endmodule

/* verilator lint_on WIDTHEXPAND */

`default_nettype wire
