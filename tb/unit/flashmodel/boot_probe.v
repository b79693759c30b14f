// Small routed design whose flash image stands in for the release in the boot test.
`default_nettype none

module boot_probe (
    input  wire       clk,
    output reg  [3:0] count
);

    always @(posedge clk)
        count <= count + 4'd1;

endmodule

`default_nettype wire
