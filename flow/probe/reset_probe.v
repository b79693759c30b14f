// Two clocks joined by a small async_fifo, with logic on each side that runs through the other side's reset.
`default_nettype none

module reset_probe (
    input  wire       write_clk,
    input  wire       read_clk,
    input  wire       write_reset_request,
    input  wire       read_reset_request,
    input  wire [7:0] data_in,
    output reg  [7:0] data_out,
    output reg  [7:0] taken
);

    // RESETS
    wire write_rst;
    wire read_rst;

    reset_sync write_reset_sync (.clk(write_clk), .rst_in(write_reset_request), .rst_out(write_rst));
    reset_sync read_reset_sync (.clk(read_clk), .rst_in(read_reset_request), .rst_out(read_rst));

    // FIFO
    wire [4:0] free;
    wire       write_held;
    wire [7:0] word;
    wire       valid;
    wire [4:0] count;
    wire       read_held;
    reg        write_enable;

    async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) fifo (
        .wr_clk(write_clk), .wr_rst(write_rst), .wr_en(write_enable), .wr_data(data_in),
        .wr_free(free), .wr_in_reset(write_held),
        .rd_clk(read_clk), .rd_rst(read_rst), .rd_en(valid & ~read_held), .rd_data(word),
        .rd_valid(valid), .rd_count(count), .rd_in_reset(read_held));

    // LOGIC WITHOUT A RESET
    always @(posedge write_clk) begin
        write_enable <= !write_held && free > 5'd2;
        taken <= taken + {7'd0, write_enable & ~write_held};
    end

    always @(posedge read_clk)
        if (valid & ~read_held)
            data_out <= word ^ {3'd0, count};

endmodule

`default_nettype wire
