// Placement probe of the histogram area: a stand-in unit and its last stage beside base logic.
module area_probe (
    input  wire       clk,
    input  wire [7:0] din,
    output wire [7:0] dout
);
    probe_core u_cell_core (.clk(clk), .din(din), .dout(dout));
endmodule

module probe_core (
    input  wire       clk,
    input  wire [7:0] din,
    output wire [7:0] dout
);
    reg  [7:0]  base_sum = 8'd0;
    reg  [7:0]  base_mix = 8'd0;
    reg  [7:0]  hist_stage_bin = 8'd0;
    reg         hist_stage_valid = 1'b0;
    wire [35:0] count_a, count_b;

    always @(posedge clk) begin
        base_sum <= base_sum + din;
        base_mix <= base_sum ^ count_a[7:0] ^ count_b[15:8];
        hist_stage_bin <= din ^ base_sum;
        hist_stage_valid <= din[0];
    end

    probe_hist u_hist (.clk(clk), .valid(hist_stage_valid), .bin(hist_stage_bin),
                       .count_a(count_a), .count_b(count_b));

    assign dout = base_mix;
endmodule

module probe_hist (
    input  wire        clk,
    input  wire        valid,
    input  wire [7:0]  bin,
    output reg  [35:0] count_a,
    output reg  [35:0] count_b
);
    reg [35:0] bins_a [0:511];
    reg [35:0] bins_b [0:511];
    reg [35:0] word_a, word_b;
    reg [8:0]  address;
    reg        pending = 1'b0;

    // READ-MODIFY-WRITE
    always @(posedge clk) begin
        word_a <= bins_a[{1'b0, bin}];
        word_b <= bins_b[{1'b1, ~bin}];
        pending <= valid;
        address <= {1'b0, bin};
        if (pending) begin
            bins_a[address] <= word_a + 36'd1;
            bins_b[~address] <= word_b + 36'd3;
        end
        count_a <= word_a;
        count_b <= word_b;
    end
endmodule
