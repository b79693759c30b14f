// Count update of one bin: the stored count or the rewrite value, plus the increment.
`default_nettype none

module hist_count (
    input  wire [34:0] stored,
    input  wire [34:0] rewrite_value,
    input  wire        rewrite,             // count from rewrite_value instead of stored
    input  wire        increment,
    output wire [34:0] result
);

    // Each carry LUT propagates stored ^ b, or rewrite_value ^ b while D is low, so the select
    // costs no LUT of its own. At C = D = 0 the LUT gives b, which is the right generate term in
    // both cases because the carry chain reads it only where the propagate term is low.
    localparam [15:0] SELECT_ADD = 16'h663C;

    wire [35:0] a = {1'b0, stored};
    wire [35:0] b = {35'd0, increment};
    wire [35:0] c = {1'b0, rewrite_value};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] sum;                        // [35] and the last carry not used
    wire [18:0] carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign carry[0] = 1'b0;

    genvar i;
    generate
        for (i = 0; i < 18; i = i + 1) begin : cells
            CCU2C #(
                .INIT0(SELECT_ADD),
                .INIT1(SELECT_ADD),
                .INJECT1_0("NO"),
                .INJECT1_1("NO")
            ) carry_cell (
                .CIN(carry[i]),
                .A0(a[2*i]), .B0(b[2*i]), .C0(c[2*i]), .D0(!rewrite),
                .A1(a[2*i+1]), .B1(b[2*i+1]), .C1(c[2*i+1]), .D1(!rewrite),
                .S0(sum[2*i]), .S1(sum[2*i+1]),
                .COUT(carry[i+1])
            );
        end
    endgenerate

    assign result = sum[34:0];

endmodule

`default_nettype wire
