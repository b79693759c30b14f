// Pins and I/O registers of the management RGMII port and its PHY management interface.
`default_nettype none

module mgmt_io #(
    parameter integer RX_DELAY = 0           // DELAYF taps on RXD and RX_CTL after a load
) (
    // RECEIVE
    input  wire       mgmt_rxc,
    input  wire       mgmt_rx_ctl,
    input  wire [3:0] mgmt_rxd,
    output wire [3:0] rxd_rise,
    output wire [3:0] rxd_fall,
    output wire       ctl_rise,
    output wire       ctl_fall,

    // RECEIVE DELAY CONTROL
    input  wire       delay_loadn,
    input  wire       delay_move,
    input  wire       delay_direction,
    output wire       delay_cflag,

    // TRANSMIT
    input  wire       ref_clk,
    input  wire       ref_rst,
    input  wire [3:0] txd_rise,
    input  wire [3:0] txd_fall,
    input  wire       tx_ctl_rise,
    input  wire       tx_ctl_fall,
    output wire       mgmt_txc,
    output wire       mgmt_tx_ctl,
    output wire [3:0] mgmt_txd,

    // PHY MANAGEMENT
    input  wire       mdc,
    input  wire       mdio_out,
    input  wire       mdio_drive,
    output wire       mdio_in,
    inout  wire       phy_mdio,
    output wire       phy_mdc
);

    // RECEIVE DELAY CONTROL STAGE
    // Taken into a register beside the pins, as in rgmii_rx_io
    reg stage_loadn;
    reg stage_move;
    reg stage_direction;

    always @(posedge ref_clk) begin
        stage_loadn <= delay_loadn;
        stage_move <= delay_move;
        stage_direction <= delay_direction;
    end

    // RECEIVE REGISTERS
    // The input registers are kept while nothing reads them, so the pins, their delays and the
    // ninth receive clock are placed and timed as they will be once the management port exists.
    wire [4:0] rx_pins = {mgmt_rx_ctl, mgmt_rxd};
    wire [4:0] rx_delayed;
    wire [4:0] rx_rise;
    wire [4:0] rx_fall;
    wire [4:0] rx_cflag;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : receive
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY)) input_delay (
                .A(rx_pins[bit_index]), .LOADN(stage_loadn), .MOVE(stage_move),
                .DIRECTION(stage_direction), .Z(rx_delayed[bit_index]), .CFLAG(rx_cflag[bit_index])
            );
            (* keep *)
            IDDRX1F capture (
                .D(rx_delayed[bit_index]), .SCLK(mgmt_rxc), .RST(1'b0),
                .Q0(rx_rise[bit_index]), .Q1(rx_fall[bit_index])
            );
        end
    endgenerate

    assign rxd_rise = rx_rise[3:0];
    assign rxd_fall = rx_fall[3:0];
    assign ctl_rise = rx_rise[4];
    assign ctl_fall = rx_fall[4];
    assign delay_cflag = rx_cflag[4];

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] data_cflag = rx_cflag[3:0];
    /* verilator lint_on UNUSEDSIGNAL */

    // TRANSMIT REGISTERS
    // TXC leaves through the same register type as the data, so clock and data are edge-aligned
    // at the pins and the PHY adds the transmit delay.
    wire [5:0] tx_rise = {1'b1, tx_ctl_rise, txd_rise};
    wire [5:0] tx_fall = {1'b0, tx_ctl_fall, txd_fall};
    wire [5:0] tx_pins;

    generate
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : transmit
            ODDRX1F launch (
                .D0(tx_rise[bit_index]), .D1(tx_fall[bit_index]), .SCLK(ref_clk), .RST(ref_rst),
                .Q(tx_pins[bit_index])
            );
        end
    endgenerate

    assign mgmt_txd    = tx_pins[3:0];
    assign mgmt_tx_ctl = tx_pins[4];
    assign mgmt_txc    = tx_pins[5];

    // MDIO
    assign phy_mdc  = mdc;
    assign phy_mdio = mdio_drive ? mdio_out : 1'bz;
    assign mdio_in  = phy_mdio;

endmodule

`default_nettype wire
