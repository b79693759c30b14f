// Behavioural model of the ECP5 DELAYF adjustable input delay, written for simulation only.
`timescale 1ps/1ps
`default_nettype none

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0,
    parameter integer STEP_PS = 25,         // assumed delay of one tap, as DELAYG
    parameter integer MOVE_MIN_PS = 16000,  // shortest MOVE high or low time accepted
    parameter integer SETUP_PS = 4000       // DIRECTION stable before MOVE rises
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output wire Z,
    output wire CFLAG
);

    // Only the user-defined setting has a known value, every other mode starts with no delay.
    localparam integer START_TAP = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

    reg     delayed;
    integer tap;

    // Transport delay of the tap in use when the edge arrives, so a pulse shorter than the delay
    // still passes. Tap 0 takes the edge at once, so no zero delay is ever scheduled.
    /* verilator lint_off ZERODLY */
    always @(A)
        if (tap == 0)
            delayed <= A;
        else
            delayed <= #(tap * STEP_PS) A;
    /* verilator lint_on ZERODLY */

    assign Z = delayed;

    // LOAD AND STEP
    // DIRECTION 0 adds a tap and 1 removes one, and the count changes at the rising edge of MOVE.
    always @(negedge LOADN or posedge MOVE)
        if (LOADN !== 1'b1)
            tap <= START_TAP;
        else if (DIRECTION === 1'b0 && tap < 127)
            tap <= tap + 1;
        else if (DIRECTION === 1'b1 && tap > 0)
            tap <= tap - 1;

    // Limit flag, high at the end of the range in the direction selected
    assign CFLAG = (DIRECTION === 1'b0) ? tap == 127 : tap == 0;

    // CONTROL TIMING CHECKS
    // A testbench reads violations; each error also stops a Verilator run.
    /* verilator lint_off SYNCASYNCNET */
    /* verilator lint_off UNUSEDSIGNAL */
    localparam [63:0] MOVE_LIMIT = {32'd0, MOVE_MIN_PS};
    localparam [63:0] SETUP_LIMIT = {32'd0, SETUP_PS};

    time    move_edge;
    time    direction_change;
    integer pulse_errors;
    integer setup_errors;
    integer direction_errors;
    wire [31:0] violations = pulse_errors + setup_errors + direction_errors;

    always @(posedge MOVE or negedge MOVE) begin
        if (LOADN === 1'b1 && $time - move_edge < MOVE_LIMIT) begin
            pulse_errors <= pulse_errors + 1;
            $error("DELAYF %m: MOVE %s for only %0t ps", MOVE ? "low" : "high", $time - move_edge);
        end
        if (LOADN === 1'b1 && MOVE === 1'b1 && $time - direction_change < SETUP_LIMIT) begin
            setup_errors <= setup_errors + 1;
            $error("DELAYF %m: DIRECTION changed %0t ps before MOVE rose", $time - direction_change);
        end
        move_edge <= $time;
    end

    always @(DIRECTION) begin
        if (LOADN === 1'b1 && MOVE === 1'b1) begin
            direction_errors <= direction_errors + 1;
            $error("DELAYF %m: DIRECTION changed while MOVE was high");
        end
        direction_change <= $time;
    end
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_on SYNCASYNCNET */

    // POWER-UP STATE
    initial begin
        delayed = 1'b0;
        tap = START_TAP;
        move_edge = 0;
        direction_change = 0;
        pulse_errors = 0;
        setup_errors = 0;
        direction_errors = 0;
    end

endmodule

`default_nettype wire
