// Flash page window of 64 words in distributed RAM, written by byte lane and read without a clock.
`default_nettype none

module flash_window (
    input  wire        clk,

    input  wire        write_enable,
    input  wire [5:0]  write_index,
    input  wire [3:0]  write_lanes,     // [3] is bits [31:24]
    input  wire [31:0] write_data,

    input  wire [5:0]  read_index,
    output wire [31:0] read_data,
    input  wire [5:0]  bus_index,
    output wire [31:0] bus_data
);

    // An EBR would put its slow clock-to-out in front of the local bus read mux, so the window
    // lives in LUT RAM and the local bus takes the word into a register in the cycle after its
    // read stage. The bus has a read port of its own, addressed by the staged address alone.
    reg [7:0] lane0 [0:63];
    reg [7:0] lane1 [0:63];
    reg [7:0] lane2 [0:63];
    reg [7:0] lane3 [0:63];

    always @(posedge clk) begin
        if (write_enable && write_lanes[0])
            lane0[write_index] <= write_data[7:0];
        if (write_enable && write_lanes[1])
            lane1[write_index] <= write_data[15:8];
        if (write_enable && write_lanes[2])
            lane2[write_index] <= write_data[23:16];
        if (write_enable && write_lanes[3])
            lane3[write_index] <= write_data[31:24];
    end

    assign read_data = {lane3[read_index], lane2[read_index], lane1[read_index], lane0[read_index]};
    assign bus_data = {lane3[bus_index], lane2[bus_index], lane1[bus_index], lane0[bus_index]};

endmodule

`default_nettype wire
