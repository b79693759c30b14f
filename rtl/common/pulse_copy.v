// Local copy of a one-cycle control pulse, one cycle after its source.
`default_nettype none

module pulse_copy (
    input  wire clk,
    input  wire pulse_in,
    output reg  pulse_out
);

    // Kept apart from its equal copies, so each one is placed by its own loads.
    (* keep *)
    always @(posedge clk)
        pulse_out <= pulse_in;

endmodule

`default_nettype wire
