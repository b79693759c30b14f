// Eight-port capture appliance on the LFE5U-85F, from the RGMII pins to the LVDS link.
`default_nettype none

module massicot_top #(
    parameter integer PPS_PERIOD_SHIFT = 0       // nonzero in simulation only, see time_base
) (
    input  wire        ref_clk,
    input  wire        board_rst_n,

    input  wire [7:0]  cap_rxc,
    input  wire [7:0]  cap_rx_ctl,
    input  wire [31:0] cap_rxd,

    input  wire        mgmt_rxc,
    input  wire        mgmt_rx_ctl,
    input  wire [3:0]  mgmt_rxd,
    output wire        mgmt_txc,
    output wire        mgmt_tx_ctl,
    output wire [3:0]  mgmt_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_rst_n,
    input  wire        pps_in,

    output wire [15:0] link_data,
    output wire        link_clk,
    output wire [1:0]  link_frame,
    input  wire        link_credit,

    output wire        qspi_cs_n,
    inout  wire [3:0]  qspi_dq,
    output wire        programn_out
);

    // DELAYF taps on RXD and RX_CTL after a reference reset, one byte a port, port 8 being the
    // management port. Each value centres the receive window for the port's clock pin
    // (flow/io_delays.py); RX_DELAY moves them at run time.
    localparam [71:0] RX_DELAY_TAPS = {8'd55, 8'd59, 8'd59, 8'd44, 8'd55, 8'd36, 8'd34, 8'd59, 8'd59};

    // PIN CLOCK BUFFERS
    // The receive clocks reach only slice and I/O clock inputs. nextpnr serves the clocks that also
    // reach block RAM or PLL inputs (ref_clk, cell_clk, link_sclk) only from globals 0 to 7, and
    // it hands out globals to the buffers it inserts itself before the ones written here. Writing
    // these nine buffers therefore leaves globals 0 to 7 to those three clocks.
    wire mgmt_rx_clk;

    DCCA mgmt_global (.CLKI(mgmt_rxc), .CE(1'b1), .CLKO(mgmt_rx_clk));

    // CLOCKS AND RESETS
    wire link_eclk;
    wire link_sclk;
    wire cell_clk;
    wire ref_rst;
    wire cell_rst;
    wire link_rst;
    wire link_gear_rst;
    wire board_rst;
    wire mgmt_rx_rst;

    clock_gen u_clock_gen (
        .ref_clk(ref_clk),
        .board_rst_n(board_rst_n),
        .mgmt_rx_clk(mgmt_rx_clk),
        .link_eclk(link_eclk),
        .link_sclk(link_sclk),
        .cell_clk(cell_clk),
        .ref_rst(ref_rst),
        .cell_rst(cell_rst),
        .link_rst(link_rst),
        .link_gear_rst(link_gear_rst),
        .mgmt_rx_rst(mgmt_rx_rst),
        .board_rst(board_rst)
    );

    // REGISTER BUS
    wire        rb_req;
    wire        rb_we;
    wire [15:0] rb_addr;
    wire [31:0] rb_wdata;
    wire        rb_ack;
    wire [31:0] rb_rdata;
    wire        rb_err;

    // The management port is the register-bus master
    wire        mgmt_rb_req;
    wire        mgmt_rb_we;
    wire [15:0] mgmt_rb_addr;
    wire [31:0] mgmt_rb_wdata;
    wire        mgmt_rb_ack;

`ifdef SYNTHESIS
    assign rb_req = mgmt_rb_req;
    assign rb_we = mgmt_rb_we;
    assign rb_addr = mgmt_rb_addr;
    assign rb_wdata = mgmt_rb_wdata;
    assign mgmt_rb_ack = rb_ack;
`else
    // SIMULATION STAND-IN
    // A testbench can also drive the bus through regbus_stub, for accesses that must land in an
    // exact cycle. The stand-in takes the bus only while the management port has no access open,
    // and gives it back when its request falls.
    wire        stub_req;
    wire        stub_we;
    wire [15:0] stub_addr;
    wire [31:0] stub_wdata;
    reg         stub_owner;

    initial stub_owner = 1'b0;

    regbus_stub u_regbus_stub (
        .clk(ref_clk),
        .rb_req(stub_req),
        .rb_we(stub_we),
        .rb_addr(stub_addr),
        .rb_wdata(stub_wdata),
        .rb_ack(rb_ack & stub_owner),
        .rb_rdata(rb_rdata),
        .rb_err(rb_err)
    );

    always @(posedge ref_clk)
        if (!stub_owner && stub_req && !mgmt_rb_req)
            stub_owner <= 1'b1;
        else if (stub_owner && !stub_req)
            stub_owner <= 1'b0;

    assign rb_req = stub_owner ? stub_req : mgmt_rb_req;
    assign rb_we = stub_owner ? stub_we : mgmt_rb_we;
    assign rb_addr = stub_owner ? stub_addr : mgmt_rb_addr;
    assign rb_wdata = stub_owner ? stub_wdata : mgmt_rb_wdata;
    assign mgmt_rb_ack = rb_ack & ~stub_owner;
`endif

    wire        time_lb_req;
    wire        time_lb_we;
    wire [11:0] time_lb_addr;
    wire [31:0] time_lb_wdata;
    wire [31:0] time_lb_rdata;

    wire        delay_lb_req;
    wire        delay_lb_we;
    wire [11:0] delay_lb_addr;
    wire [31:0] delay_lb_wdata;
    wire [31:0] delay_lb_rdata;

    wire        mgmt_lb_req;
    wire        mgmt_lb_we;
    wire [11:0] mgmt_lb_addr;
    wire [31:0] mgmt_lb_wdata;
    wire [31:0] mgmt_lb_rdata;
    wire        flash_lb_req;
    wire        flash_lb_we;
    wire [11:0] flash_lb_addr;
    wire [31:0] flash_lb_wdata;
    wire [31:0] flash_lb_rdata;

    wire        cell_lb_req;
    wire        cell_lb_we;
    wire [11:0] cell_lb_addr;
    wire [31:0] cell_lb_wdata;
    wire [31:0] cell_lb_rdata;
    wire        cell_ready;

    wire        hist_lb_req;
    wire        hist_lb_we;
    wire [11:0] hist_lb_addr;
    wire [31:0] hist_lb_wdata;
    wire [31:0] hist_lb_rdata;
    wire        hist_ready;

    wire        link_lb_req;
    wire        link_lb_we;
    wire [11:0] link_lb_addr;
    wire [31:0] link_lb_wdata;
    wire [31:0] link_lb_rdata;
    wire        link_ready;

    regbus u_regbus (
        .ref_clk(ref_clk),
        .ref_rst(ref_rst),
        .rb_req(rb_req),
        .rb_we(rb_we),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ack(rb_ack),
        .rb_rdata(rb_rdata),
        .rb_err(rb_err),
        .time_lb_req(time_lb_req),
        .time_lb_we(time_lb_we),
        .time_lb_addr(time_lb_addr),
        .time_lb_wdata(time_lb_wdata),
        .time_lb_rdata(time_lb_rdata),
        .delay_lb_req(delay_lb_req),
        .delay_lb_we(delay_lb_we),
        .delay_lb_addr(delay_lb_addr),
        .delay_lb_wdata(delay_lb_wdata),
        .delay_lb_rdata(delay_lb_rdata),
        .mgmt_lb_req(mgmt_lb_req),
        .mgmt_lb_we(mgmt_lb_we),
        .mgmt_lb_addr(mgmt_lb_addr),
        .mgmt_lb_wdata(mgmt_lb_wdata),
        .mgmt_lb_rdata(mgmt_lb_rdata),
        .flash_lb_req(flash_lb_req),
        .flash_lb_we(flash_lb_we),
        .flash_lb_addr(flash_lb_addr),
        .flash_lb_wdata(flash_lb_wdata),
        .flash_lb_rdata(flash_lb_rdata),
        .cell_clk(cell_clk),
        .cell_rst(cell_rst),
        .cell_lb_req(cell_lb_req),
        .cell_lb_we(cell_lb_we),
        .cell_lb_addr(cell_lb_addr),
        .cell_lb_wdata(cell_lb_wdata),
        .cell_lb_rdata(cell_lb_rdata),
        .cell_ready(cell_ready),
        .hist_ready(hist_ready),
        .hist_lb_req(hist_lb_req),
        .hist_lb_we(hist_lb_we),
        .hist_lb_addr(hist_lb_addr),
        .hist_lb_wdata(hist_lb_wdata),
        .hist_lb_rdata(hist_lb_rdata),
        .link_clk(link_sclk),
        .link_rst(link_rst),
        .link_lb_req(link_lb_req),
        .link_lb_we(link_lb_we),
        .link_lb_addr(link_lb_addr),
        .link_lb_wdata(link_lb_wdata),
        .link_lb_rdata(link_lb_rdata),
        .link_ready(link_ready)
    );

    // TIME BASE
    wire [63:0] time_hold;
    wire        time_toggle;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] time_now;
    /* verilator lint_on UNUSEDSIGNAL */

    time_base #(.PERIOD_SHIFT(PPS_PERIOD_SHIFT)) u_time_base (
        .ref_clk(ref_clk),
        .ref_rst(ref_rst),
        .time_hold(time_hold),
        .time_toggle(time_toggle),
        .time_now(time_now),
        .pps_in(pps_in),
        .lb_req(time_lb_req),
        .lb_we(time_lb_we),
        .lb_addr(time_lb_addr),
        .lb_wdata(time_lb_wdata),
        .lb_rdata(time_lb_rdata)
    );

    // RECEIVE DELAYS
    wire [8:0] delay_loadn;
    wire [8:0] delay_move;
    wire [8:0] delay_direction;
    wire [8:0] delay_cflag;

    rx_delay_ctrl #(.DEFAULT_TAPS(RX_DELAY_TAPS)) u_rx_delay (
        .ref_clk(ref_clk),
        .ref_rst(ref_rst),
        .lb_req(delay_lb_req),
        .lb_we(delay_lb_we),
        .lb_addr(delay_lb_addr),
        .lb_wdata(delay_lb_wdata),
        .lb_rdata(delay_lb_rdata),
        .delay_loadn(delay_loadn),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .delay_cflag(delay_cflag)
    );

    // CAPTURE PORTS
    wire [7:0]    xf_pop;
    wire [7:0]    xf_valid;
    wire [575:0]  xf_data;
    wire [7:0]    xf_in_reset;
    wire [7:0]    port_down;
    wire [7:0]    port_reset;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : capture
            wire       rx_clk;
            wire [3:0] rxd_rise;
            wire [3:0] rxd_fall;
            wire       ctl_rise;
            wire       ctl_fall;

            DCCA rx_global (.CLKI(cap_rxc[port]), .CE(1'b1), .CLKO(rx_clk));

            rgmii_rx_io #(.DELAY({24'd0, RX_DELAY_TAPS[8*port +: 8]})) u_pins (
                .rx_clk(rx_clk),
                .rxd(cap_rxd[4*port +: 4]),
                .rx_ctl(cap_rx_ctl[port]),
                .rxd_rise(rxd_rise),
                .rxd_fall(rxd_fall),
                .ctl_rise(ctl_rise),
                .ctl_fall(ctl_fall),
                .ref_clk(ref_clk),
                .delay_loadn(delay_loadn[port]),
                .delay_move(delay_move[port]),
                .delay_direction(delay_direction[port]),
                .delay_cflag(delay_cflag[port])
            );

            capture_port #(.PORT(port)) u_port (
                .rx_clk(rx_clk),
                .rx_rst_in(board_rst),
                .rxd_rise(rxd_rise),
                .rxd_fall(rxd_fall),
                .ctl_rise(ctl_rise),
                .ctl_fall(ctl_fall),
                .time_hold(time_hold),
                .time_toggle(time_toggle),
                .cell_clk(cell_clk),
                .cell_rst(cell_rst),
                .port_reset_req(port_reset[port]),
                .xf_pop(xf_pop[port]),
                .xf_valid(xf_valid[port]),
                .xf_data(xf_data[72*port +: 72]),
                .xf_in_reset(xf_in_reset[port]),
                .port_down(port_down[port])
            );
        end
    endgenerate

    // CELL DOMAIN
    wire         of_wr;
    wire [143:0] of_data;
    wire [9:0]   of_free;
    wire         of_reset;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         counter_snapshot;   // snapshot strobe, not used at the top
    /* verilator lint_on UNUSEDSIGNAL */

    cell_core u_cell_core (
        .clk(cell_clk),
        .rst(cell_rst),
        .xf_valid(xf_valid),
        .xf_data(xf_data),
        .xf_pop(xf_pop),
        .xf_in_reset(xf_in_reset),
        .port_down(port_down),
        .port_reset(port_reset),
        .of_wr(of_wr),
        .of_data(of_data),
        .of_free(of_free),
        .of_reset(of_reset),
        .lb_req(cell_lb_req),
        .lb_we(cell_lb_we),
        .lb_addr(cell_lb_addr),
        .lb_wdata(cell_lb_wdata),
        .lb_rdata(cell_lb_rdata),
        .ready(cell_ready),
        .counter_snapshot(counter_snapshot),
        .hist_lb_req(hist_lb_req),
        .hist_lb_we(hist_lb_we),
        .hist_lb_addr(hist_lb_addr),
        .hist_lb_wdata(hist_lb_wdata),
        .hist_lb_rdata(hist_lb_rdata),
        .hist_ready(hist_ready)
    );

    // LINK
    lvds_link u_link (
        .sclk(link_sclk),
        .rst(link_rst),
        .gear_rst(link_gear_rst),
        .eclk_bank6(link_eclk),
        .eclk_bank7(link_eclk),
        .cell_clk(cell_clk),
        .cell_rst(cell_rst),
        .of_wr(of_wr),
        .of_data(of_data),
        .of_free(of_free),
        .of_reset(of_reset),
        .link_data(link_data),
        .link_clk(link_clk),
        .link_frame(link_frame),
        .link_credit(link_credit),
        .lb_req(link_lb_req),
        .lb_we(link_lb_we),
        .lb_addr(link_lb_addr),
        .lb_wdata(link_lb_wdata),
        .lb_rdata(link_lb_rdata),
        .ready(link_ready)
    );

    // MANAGEMENT PORT
    wire [3:0] mgmt_rxd_rise;
    wire [3:0] mgmt_rxd_fall;
    wire       mgmt_ctl_rise;
    wire       mgmt_ctl_fall;
    wire [3:0] mgmt_txd_rise;
    wire [3:0] mgmt_txd_fall;
    wire       mgmt_tx_ctl_rise;
    wire       mgmt_tx_ctl_fall;
    wire       mdc;
    wire       mdio_out;
    wire       mdio_drive;
    wire       mdio_in;
    wire       phy_reset;

    mgmt_io #(.RX_DELAY({24'd0, RX_DELAY_TAPS[71:64]})) u_mgmt_io (
        .mgmt_rxc(mgmt_rx_clk),
        .mgmt_rx_ctl(mgmt_rx_ctl),
        .mgmt_rxd(mgmt_rxd),
        .rxd_rise(mgmt_rxd_rise),
        .rxd_fall(mgmt_rxd_fall),
        .ctl_rise(mgmt_ctl_rise),
        .ctl_fall(mgmt_ctl_fall),
        .delay_loadn(delay_loadn[8]),
        .delay_move(delay_move[8]),
        .delay_direction(delay_direction[8]),
        .delay_cflag(delay_cflag[8]),
        .ref_clk(ref_clk),
        .ref_rst(ref_rst),
        .txd_rise(mgmt_txd_rise),
        .txd_fall(mgmt_txd_fall),
        .tx_ctl_rise(mgmt_tx_ctl_rise),
        .tx_ctl_fall(mgmt_tx_ctl_fall),
        .mgmt_txc(mgmt_txc),
        .mgmt_tx_ctl(mgmt_tx_ctl),
        .mgmt_txd(mgmt_txd),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_drive(mdio_drive),
        .mdio_in(mdio_in),
        .phy_mdio(phy_mdio),
        .phy_mdc(phy_mdc)
    );

    mgmt_port u_mgmt (
        .ref_clk(ref_clk),
        .ref_rst(ref_rst),
        .mgmt_rx_clk(mgmt_rx_clk),
        .mgmt_rx_rst(mgmt_rx_rst),
        .rxd_rise(mgmt_rxd_rise),
        .rxd_fall(mgmt_rxd_fall),
        .ctl_rise(mgmt_ctl_rise),
        .ctl_fall(mgmt_ctl_fall),
        .txd_rise(mgmt_txd_rise),
        .txd_fall(mgmt_txd_fall),
        .tx_ctl_rise(mgmt_tx_ctl_rise),
        .tx_ctl_fall(mgmt_tx_ctl_fall),
        .rb_req(mgmt_rb_req),
        .rb_we(mgmt_rb_we),
        .rb_addr(mgmt_rb_addr),
        .rb_wdata(mgmt_rb_wdata),
        .rb_ack(mgmt_rb_ack),
        .rb_rdata(rb_rdata),
        .rb_err(rb_err),
        .lb_req(mgmt_lb_req),
        .lb_we(mgmt_lb_we),
        .lb_addr(mgmt_lb_addr),
        .lb_wdata(mgmt_lb_wdata),
        .lb_rdata(mgmt_lb_rdata),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_drive(mdio_drive),
        .mdio_in(mdio_in),
        .phy_reset(phy_reset)
    );

    // A reference reset alone leaves the PHYs running, so the receive clocks keep going
    assign phy_rst_n = ~(board_rst | phy_reset);

    // FLASH AND BOOT
    wire       flash_clk;
    wire       flash_cs_n;
    wire [3:0] flash_dq_out;
    wire [3:0] flash_dq_drive;
    wire       programn;

    flash_ctrl u_flash (
        .ref_clk(ref_clk),
        .ref_rst(ref_rst),
        .lb_req(flash_lb_req),
        .lb_we(flash_lb_we),
        .lb_addr(flash_lb_addr),
        .lb_wdata(flash_lb_wdata),
        .lb_rdata(flash_lb_rdata),
        .flash_clk(flash_clk),
        .flash_cs_n(flash_cs_n),
        .flash_dq_out(flash_dq_out),
        .flash_dq_drive(flash_dq_drive),
        .flash_dq_in(qspi_dq),
        .programn(programn)
    );

    // The configuration clock pin is reached only through USRMCLK
    USRMCLK u_flash_clock (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));

    assign qspi_cs_n = flash_cs_n;
    assign programn_out = programn;

    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : flash_lines
            assign qspi_dq[line] = flash_dq_drive[line] ? flash_dq_out[line] : 1'bz;
        end
    endgenerate

endmodule

`default_nettype wire
