// Synthesized top level under its RTL name, with the internal signals that the testbench reads.
`timescale 1ps/1ps
`default_nettype none

module massicot_top (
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

    massicot_netlist u_netlist (
        .ref_clk(ref_clk),
        .board_rst_n(board_rst_n),
        .cap_rxc(cap_rxc),
        .cap_rx_ctl(cap_rx_ctl),
        .cap_rxd(cap_rxd),
        .mgmt_rxc(mgmt_rxc),
        .mgmt_rx_ctl(mgmt_rx_ctl),
        .mgmt_rxd(mgmt_rxd),
        .mgmt_txc(mgmt_txc),
        .mgmt_tx_ctl(mgmt_tx_ctl),
        .mgmt_txd(mgmt_txd),
        .phy_mdc(phy_mdc),
        .phy_mdio(phy_mdio),
        .phy_rst_n(phy_rst_n),
        .pps_in(pps_in),
        .link_data(link_data),
        .link_clk(link_clk),
        .link_frame(link_frame),
        .link_credit(link_credit),
        .qspi_cs_n(qspi_cs_n),
        .qspi_dq(qspi_dq),
        .programn_out(programn_out)
    );

    // REGISTER BUS
    // The bus monitor of the testbench reads these nets, which the synthesis script keeps.
    wire        rb_req   /*verilator public_flat_rd*/ = u_netlist.rb_req;
    wire        rb_we    /*verilator public_flat_rd*/ = u_netlist.rb_we;
    wire [15:0] rb_addr  /*verilator public_flat_rd*/ = u_netlist.rb_addr;
    wire [31:0] rb_wdata /*verilator public_flat_rd*/ = u_netlist.rb_wdata;
    wire        rb_ack   /*verilator public_flat_rd*/ = u_netlist.rb_ack;
    wire [31:0] rb_rdata /*verilator public_flat_rd*/ = u_netlist.rb_rdata;
    wire        rb_err   /*verilator public_flat_rd*/ = u_netlist.rb_err;

    // PROBES
    // The testbench finds these under the instance paths of the RTL.
    netlist_cell_core u_cell_core (
        .clk(u_netlist.\u_cell_core.clk ),
        .rst(u_netlist.\u_cell_core.rst ),
        .xf_valid(u_netlist.\u_cell_core.xf_valid ),
        .xf_pop(u_netlist.\u_cell_core.xf_pop ),
        .xf_data(u_netlist.\u_cell_core.xf_data ),
        .xf_in_reset(u_netlist.\u_cell_core.xf_in_reset ),
        .port_down(u_netlist.\u_cell_core.port_down ),
        .flush(u_netlist.\u_cell_core.flush ),
        .regs_clk(u_netlist.\u_cell_core.regs.clk ),
        .regs_rst(u_netlist.\u_cell_core.regs.rst ),
        .event_valid(u_netlist.\u_cell_core.regs.event_valid ),
        .event_code(u_netlist.\u_cell_core.regs.event_code ),
        .event_length(u_netlist.\u_cell_core.regs.event_length ),
        .event_skipped(u_netlist.\u_cell_core.regs.event_skipped ),
        .flush_frame(u_netlist.\u_cell_core.regs.flush_frame ),
        .flush_queued(u_netlist.\u_cell_core.regs.flush_queued ),
        .flush_released(u_netlist.\u_cell_core.regs.flush_released ),
        .flush_waiting(u_netlist.\u_cell_core.regs.flush_waiting ),
        .regs_port_down(u_netlist.\u_cell_core.regs.port_down ),
        .lb_req(u_netlist.\u_cell_core.regs.lb_req ),
        .lb_we(u_netlist.\u_cell_core.regs.lb_we ),
        .lb_addr(u_netlist.\u_cell_core.regs.lb_addr ),
        .lb_wdata(u_netlist.\u_cell_core.regs.lb_wdata ),
        .control_busy(u_netlist.\u_cell_core.regs.control_busy ),
        .port_off(u_netlist.\u_cell_core.merge.port_off )
    );
    netlist_time_base u_time_base (.time_now(u_netlist.\u_time_base.time_now ));

    // The flash model takes its clock from the USRMCLK model.
    wire flash_clock = u_netlist.u_flash_clock.mclk;

    // DOMAIN RESETS
    // The RTL testbench holds one domain in reset by forcing the input of its reset synchronizer.
    // In the netlist that input is an alias that no flip-flop reads, so a cell or link hold forces
    // the request net that reaches the synchronizer's LSR pins instead, which is the same net in
    // the RTL. The reference and management inputs are the board reset itself, so those holds
    // stop the run. The holds are nets, so that a release returns them to zero.
    wire ref_reset_hold = 1'b0;
    wire cell_reset_hold = 1'b0;
    wire link_reset_hold = 1'b0;
    wire mgmt_reset_hold = 1'b0;

    always @(cell_reset_hold)
        if (cell_reset_hold)
            force u_netlist.\u_clock_gen.cell_reset_request  = 1'b1;
        else
            release u_netlist.\u_clock_gen.cell_reset_request ;

    always @(link_reset_hold)
        if (link_reset_hold)
            force u_netlist.\u_clock_gen.link_reset_request  = 1'b1;
        else
            release u_netlist.\u_clock_gen.link_reset_request ;

    always @(ref_reset_hold or mgmt_reset_hold)
        if (ref_reset_hold || mgmt_reset_hold)
            $fatal(1, "netlist: the reference and management domains have no reset apart from the board reset");

endmodule

// The writer probe reads the cell core's inputs and the counter shadow those of its registers.
module netlist_cell_core (
    input wire           clk            /*verilator public_flat_rd*/,
    input wire           rst            /*verilator public_flat_rd*/,
    input wire [7:0]     xf_valid       /*verilator public_flat_rd*/,
    input wire [7:0]     xf_pop         /*verilator public_flat_rd*/,
    input wire [8*72-1:0] xf_data       /*verilator public_flat_rd*/,
    input wire [7:0]     xf_in_reset    /*verilator public_flat_rd*/,
    input wire [7:0]     port_down      /*verilator public_flat_rd*/,
    input wire           flush          /*verilator public_flat_rd*/,
    input wire           regs_clk,
    input wire           regs_rst,
    input wire [7:0]     event_valid,
    input wire [8*3-1:0] event_code,
    input wire [8*14-1:0] event_length,
    input wire [8*6-1:0] event_skipped,
    input wire [7:0]     flush_frame,
    input wire [8*10-1:0] flush_queued,
    input wire [8*3-1:0] flush_released,
    input wire [7:0]     flush_waiting,
    input wire [7:0]     regs_port_down,
    input wire           lb_req,
    input wire           lb_we,
    input wire [11:0]    lb_addr,
    input wire [31:0]    lb_wdata,
    input wire           control_busy,
    input wire [7:0]     port_off
);

    netlist_cell_regs regs (
        .clk(regs_clk), .rst(regs_rst),
        .event_valid(event_valid), .event_code(event_code), .event_length(event_length),
        .event_skipped(event_skipped),
        .flush_frame(flush_frame), .flush_queued(flush_queued), .flush_released(flush_released),
        .flush_waiting(flush_waiting), .port_down(regs_port_down),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata),
        .control_busy(control_busy)
    );

    netlist_merge merge (.port_off(port_off));

endmodule

module netlist_cell_regs (
    input wire           clk            /*verilator public_flat_rd*/,
    input wire           rst            /*verilator public_flat_rd*/,
    input wire [7:0]     event_valid    /*verilator public_flat_rd*/,
    input wire [8*3-1:0] event_code     /*verilator public_flat_rd*/,
    input wire [8*14-1:0] event_length  /*verilator public_flat_rd*/,
    input wire [8*6-1:0] event_skipped  /*verilator public_flat_rd*/,
    input wire [7:0]     flush_frame    /*verilator public_flat_rd*/,
    input wire [8*10-1:0] flush_queued  /*verilator public_flat_rd*/,
    input wire [8*3-1:0] flush_released /*verilator public_flat_rd*/,
    input wire [7:0]     flush_waiting  /*verilator public_flat_rd*/,
    input wire [7:0]     port_down      /*verilator public_flat_rd*/,
    input wire           lb_req         /*verilator public_flat_rd*/,
    input wire           lb_we          /*verilator public_flat_rd*/,
    input wire [11:0]    lb_addr        /*verilator public_flat_rd*/,
    input wire [31:0]    lb_wdata       /*verilator public_flat_rd*/,
    input wire           control_busy   /*verilator public_flat_rd*/
);
endmodule

module netlist_merge (
    input wire [7:0] port_off /*verilator public_flat_rd*/
);
endmodule

module netlist_time_base (
    input wire [63:0] time_now /*verilator public_flat_rd*/
);
endmodule

`default_nettype wire
