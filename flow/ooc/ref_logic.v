// Reference-clock logic of the top level for out-of-context timing, synthesis only.
`default_nettype none

module ref_logic #(
    parameter MGMT_PORT = 0                 // 1: whole management port, 0: its registers and MDIO
) (
    input  wire        ref_clk,
    input  wire        ref_rst,
    input  wire        pps_in,

    // MASTER AND COUNTER EVENTS (MGMT_PORT 0)
    input  wire        cmd_valid,
    input  wire [10:0] cmd_length,
    input  wire [31:0] cmd_source_ip,
    input  wire [15:0] cmd_source_port,
    output wire        cmd_take,
    output wire [10:0] cmd_rd_addr,
    input  wire [7:0]  cmd_rd_data,
    output wire        reply_wr,
    output wire [8:0]  reply_wr_addr,
    output wire [7:0]  reply_wr_data,
    output wire        cmd_done,
    output wire        reply_send,
    output wire [8:0]  reply_length,
    input  wire [10:0] net_event,
    output wire [47:0] mac_address,
    output wire [31:0] ip_address,
    output wire [15:0] udp_port,

    // MANAGEMENT RGMII (MGMT_PORT 1)
    input  wire        mgmt_rx_clk,
    input  wire        mgmt_rx_rst,
    input  wire [3:0]  rxd_rise,
    input  wire [3:0]  rxd_fall,
    input  wire        ctl_rise,
    input  wire        ctl_fall,
    output wire [3:0]  txd_rise,
    output wire [3:0]  txd_fall,
    output wire        tx_ctl_rise,
    output wire        tx_ctl_fall,

    // PHY MANAGEMENT
    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_drive,
    input  wire        mdio_in,
    output wire        phy_reset,

    // TIME AND DELAYS
    output wire [63:0] time_hold,
    output wire        time_toggle,
    output wire [63:0] time_now,
    output wire [8:0]  delay_loadn,
    output wire [8:0]  delay_move,
    output wire [8:0]  delay_direction,
    input  wire [8:0]  delay_cflag,

    // FLASH
    output wire        flash_clk,
    output wire        flash_cs_n,
    output wire [3:0]  flash_dq_out,
    output wire [3:0]  flash_dq_drive,
    input  wire [3:0]  flash_dq_in,
    output wire        programn,

    // BRIDGED DOMAINS
    input  wire        cell_clk,
    input  wire        cell_rst,
    input  wire        cell_ready,
    output wire        cell_lb_req,
    output wire        cell_lb_we,
    output wire [11:0] cell_lb_addr,
    output wire [31:0] cell_lb_wdata,
    input  wire [31:0] cell_lb_rdata,
    input  wire        link_clk,
    input  wire        link_rst,
    input  wire        link_ready,
    output wire        link_lb_req,
    output wire        link_lb_we,
    output wire [11:0] link_lb_addr,
    output wire [31:0] link_lb_wdata,
    input  wire [31:0] link_lb_rdata
);

    // REGISTER BUS
    wire        rb_req, rb_we, rb_ack, rb_err;
    wire [15:0] rb_addr;
    wire [31:0] rb_wdata, rb_rdata;

    wire        time_lb_req, time_lb_we, delay_lb_req, delay_lb_we;
    wire        mgmt_lb_req, mgmt_lb_we, flash_lb_req, flash_lb_we;
    wire [11:0] time_lb_addr, delay_lb_addr, mgmt_lb_addr, flash_lb_addr;
    wire [31:0] time_lb_wdata, delay_lb_wdata, mgmt_lb_wdata, flash_lb_wdata;
    wire [31:0] time_lb_rdata, delay_lb_rdata, mgmt_lb_rdata, flash_lb_rdata;

    regbus #(.RELEASE(32'h0101_0000), .COMMIT(32'h5A5A_A5A5)) u_regbus (
        .ref_clk(ref_clk), .ref_rst(ref_rst),
        .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .time_lb_req(time_lb_req), .time_lb_we(time_lb_we), .time_lb_addr(time_lb_addr),
        .time_lb_wdata(time_lb_wdata), .time_lb_rdata(time_lb_rdata),
        .delay_lb_req(delay_lb_req), .delay_lb_we(delay_lb_we), .delay_lb_addr(delay_lb_addr),
        .delay_lb_wdata(delay_lb_wdata), .delay_lb_rdata(delay_lb_rdata),
        .mgmt_lb_req(mgmt_lb_req), .mgmt_lb_we(mgmt_lb_we), .mgmt_lb_addr(mgmt_lb_addr),
        .mgmt_lb_wdata(mgmt_lb_wdata), .mgmt_lb_rdata(mgmt_lb_rdata),
        .flash_lb_req(flash_lb_req), .flash_lb_we(flash_lb_we), .flash_lb_addr(flash_lb_addr),
        .flash_lb_wdata(flash_lb_wdata), .flash_lb_rdata(flash_lb_rdata),
        .cell_clk(cell_clk), .cell_rst(cell_rst), .cell_ready(cell_ready),
        .cell_lb_req(cell_lb_req), .cell_lb_we(cell_lb_we), .cell_lb_addr(cell_lb_addr),
        .cell_lb_wdata(cell_lb_wdata), .cell_lb_rdata(cell_lb_rdata),
        .link_clk(link_clk), .link_rst(link_rst), .link_ready(link_ready),
        .link_lb_req(link_lb_req), .link_lb_we(link_lb_we), .link_lb_addr(link_lb_addr),
        .link_lb_wdata(link_lb_wdata), .link_lb_rdata(link_lb_rdata));

    // REFERENCE UNITS
    time_base u_time_base (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .pps_in(pps_in),
        .time_hold(time_hold), .time_toggle(time_toggle), .time_now(time_now),
        .lb_req(time_lb_req), .lb_we(time_lb_we), .lb_addr(time_lb_addr),
        .lb_wdata(time_lb_wdata), .lb_rdata(time_lb_rdata));

    rx_delay_ctrl u_rx_delay (
        .ref_clk(ref_clk), .ref_rst(ref_rst),
        .lb_req(delay_lb_req), .lb_we(delay_lb_we), .lb_addr(delay_lb_addr),
        .lb_wdata(delay_lb_wdata), .lb_rdata(delay_lb_rdata),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
        .delay_cflag(delay_cflag));

    flash_ctrl u_flash (
        .ref_clk(ref_clk), .ref_rst(ref_rst),
        .lb_req(flash_lb_req), .lb_we(flash_lb_we), .lb_addr(flash_lb_addr),
        .lb_wdata(flash_lb_wdata), .lb_rdata(flash_lb_rdata),
        .flash_clk(flash_clk), .flash_cs_n(flash_cs_n), .flash_dq_out(flash_dq_out),
        .flash_dq_drive(flash_dq_drive), .flash_dq_in(flash_dq_in), .programn(programn));

    // MANAGEMENT
    generate
        if (MGMT_PORT) begin : whole_port
            mgmt_port u_mgmt (
                .ref_clk(ref_clk), .ref_rst(ref_rst),
                .mgmt_rx_clk(mgmt_rx_clk), .mgmt_rx_rst(mgmt_rx_rst),
                .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .ctl_rise(ctl_rise), .ctl_fall(ctl_fall),
                .txd_rise(txd_rise), .txd_fall(txd_fall), .tx_ctl_rise(tx_ctl_rise),
                .tx_ctl_fall(tx_ctl_fall),
                .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
                .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
                .lb_req(mgmt_lb_req), .lb_we(mgmt_lb_we), .lb_addr(mgmt_lb_addr),
                .lb_wdata(mgmt_lb_wdata), .lb_rdata(mgmt_lb_rdata),
                .mdc(mdc), .mdio_out(mdio_out), .mdio_drive(mdio_drive), .mdio_in(mdio_in),
                .phy_reset(phy_reset));

            assign cmd_take = 1'b0;
            assign cmd_rd_addr = 11'd0;
            assign reply_wr = 1'b0;
            assign reply_wr_addr = 9'd0;
            assign reply_wr_data = 8'd0;
            assign cmd_done = 1'b0;
            assign reply_send = 1'b0;
            assign reply_length = 9'd0;
            assign mac_address = 48'd0;
            assign ip_address = 32'd0;
            assign udp_port = 16'd0;
        end else begin : registers_only
            // The command engine is left out, and its bus registers are modelled by registers
            // loaded from the ports, so the paths into the decoder and back start and end at flops.
            reg        master_req, master_we;
            reg [15:0] master_addr;
            reg [31:0] master_wdata;
            reg        answer_ack, answer_err;
            reg [31:0] answer_rdata;
            wire        mdio_start, mdio_write, mdio_busy;
            wire [4:0]  mdio_phy, mdio_register;
            wire [15:0] mdio_wdata, mdio_rdata;

            always @(posedge ref_clk) begin
                master_req <= cmd_valid && !rb_ack;
                master_we <= cmd_source_port[0];
                master_addr <= {cmd_source_port[15:11], cmd_length};
                master_wdata <= cmd_source_ip;
                answer_ack <= rb_ack;
                answer_err <= rb_err;
                answer_rdata <= rb_rdata;
            end

            assign rb_req = master_req;
            assign rb_we = master_we;
            assign rb_addr = master_addr;
            assign rb_wdata = master_wdata;
            assign cmd_take = answer_ack;
            assign cmd_done = answer_err;
            assign cmd_rd_addr = answer_rdata[10:0];
            assign reply_wr = ^answer_rdata[31:11];
            assign reply_wr_addr = 9'd0;
            assign reply_wr_data = cmd_rd_data;
            assign reply_send = 1'b0;
            assign reply_length = 9'd0;

            mgmt_regs registers (
                .ref_clk(ref_clk), .ref_rst(ref_rst),
                .lb_req(mgmt_lb_req), .lb_we(mgmt_lb_we), .lb_addr(mgmt_lb_addr),
                .lb_wdata(mgmt_lb_wdata), .lb_rdata(mgmt_lb_rdata),
                .net_event(net_event), .count_executed(cmd_rd_data[0]),
                .count_replayed(cmd_rd_data[1]), .count_rejected(cmd_rd_data[2]),
                .count_dropped(cmd_rd_data[3]),
                .mac_address(mac_address), .ip_address(ip_address), .udp_port(udp_port),
                .phy_reset(phy_reset),
                .mdio_start(mdio_start), .mdio_write(mdio_write), .mdio_phy(mdio_phy),
                .mdio_register(mdio_register), .mdio_wdata(mdio_wdata), .mdio_busy(mdio_busy),
                .mdio_rdata(mdio_rdata));

            mdio_master mdio (
                .ref_clk(ref_clk), .ref_rst(ref_rst),
                .start(mdio_start), .write(mdio_write), .phy(mdio_phy),
                .register_address(mdio_register), .wdata(mdio_wdata), .busy(mdio_busy),
                .rdata(mdio_rdata),
                .mdc(mdc), .mdio_out(mdio_out), .mdio_drive(mdio_drive), .mdio_in(mdio_in));

            assign txd_rise = 4'd0;
            assign txd_fall = 4'd0;
            assign tx_ctl_rise = 1'b0;
            assign tx_ctl_fall = 1'b0;
        end
    endgenerate

endmodule

`default_nettype wire
