// RGMII receive pins of one port, delayed and split into rising and falling halves.
`default_nettype none

module rgmii_rx_io #(
    parameter integer DELAY = 0          // DELAYF taps on RXD and RX_CTL after a load
) (
    input  wire       rx_clk,
    input  wire [3:0] rxd,
    input  wire       rx_ctl,
    output wire [3:0] rxd_rise,
    output wire [3:0] rxd_fall,
    output wire       ctl_rise,
    output wire       ctl_fall,

    // DELAY CONTROL
    input  wire       ref_clk,
    input  wire       delay_loadn,
    input  wire       delay_move,
    input  wire       delay_direction,
    output wire       delay_cflag
);

    // DELAY CONTROL STAGE
    // The controller sits at the register bus, so its outputs are taken into a register beside the
    // pins. The path from here to the DELAYF stays short, and the long path is timed on ref_clk.
    reg stage_loadn;
    reg stage_move;
    reg stage_direction;

    always @(posedge ref_clk) begin
        stage_loadn <= delay_loadn;
        stage_move <= delay_move;
        stage_direction <= delay_direction;
    end

    // PINS
    wire [4:0] pins = {rx_ctl, rxd};
    wire [4:0] delayed;
    wire [4:0] rise;
    wire [4:0] fall;
    wire [4:0] cflag;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : pin
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY)) input_delay (
                .A(pins[bit_index]), .LOADN(stage_loadn), .MOVE(stage_move),
                .DIRECTION(stage_direction), .Z(delayed[bit_index]), .CFLAG(cflag[bit_index])
            );
            IDDRX1F capture (
                .D(delayed[bit_index]), .SCLK(rx_clk), .RST(1'b0),
                .Q0(rise[bit_index]), .Q1(fall[bit_index])
            );
        end
    endgenerate

    assign rxd_rise = rise[3:0];
    assign rxd_fall = fall[3:0];
    assign ctl_rise = rise[4];
    assign ctl_fall = fall[4];

    // The five delays always hold the same tap, so the RX_CTL flag stands for all of them
    assign delay_cflag = cflag[4];

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] data_cflag = cflag[3:0];
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
