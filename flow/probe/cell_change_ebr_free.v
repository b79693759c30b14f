// Link table whose read data the solver chooses in every cycle.
`default_nettype none

module ebr_2048x18 (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [10:0] write_address,
    input  wire [17:0] write_data,
    input  wire        read_enable,
    input  wire [10:0] read_address,
    output wire [17:0] read_data
);

    assign read_data = $anyseq;

endmodule

`default_nettype wire
