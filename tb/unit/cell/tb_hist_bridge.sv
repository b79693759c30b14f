// Testbench for register target 5 of regbus: decode, bridge into the cell clock, read latency and refusal.
`timescale 1ns/1ps
`default_nettype none

module tb_hist_bridge;

    `include "checks.svh"

    reg ref_clk = 1'b0;
    reg cell_clk = 1'b0;
    always #4 ref_clk = ~ref_clk;
    always #5.5555 cell_clk = ~cell_clk;

    // DUT
    reg         ref_rst = 1'b1;
    reg         cell_rst = 1'b1;
    reg         hist_ready = 1'b0;
    reg         rb_req = 1'b0;
    reg         rb_we = 1'b0;
    reg  [15:0] rb_addr = 16'd0;
    reg  [31:0] rb_wdata = 32'd0;
    wire        rb_ack, rb_err;
    wire [31:0] rb_rdata;
    wire        cell_lb_req, cell_lb_we, hist_lb_req, hist_lb_we;
    wire [11:0] cell_lb_addr, hist_lb_addr;
    wire [31:0] cell_lb_wdata, hist_lb_wdata;
    reg  [31:0] hist_lb_rdata = 32'hDEAD_BEEF;

    /* verilator lint_off PINCONNECTEMPTY */
    regbus dut (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr),
        .rb_wdata(rb_wdata), .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .time_lb_req(), .time_lb_we(), .time_lb_addr(), .time_lb_wdata(), .time_lb_rdata(32'd0),
        .delay_lb_req(), .delay_lb_we(), .delay_lb_addr(), .delay_lb_wdata(), .delay_lb_rdata(32'd0),
        .mgmt_lb_req(), .mgmt_lb_we(), .mgmt_lb_addr(), .mgmt_lb_wdata(), .mgmt_lb_rdata(32'd0),
        .flash_lb_req(), .flash_lb_we(), .flash_lb_addr(), .flash_lb_wdata(), .flash_lb_rdata(32'd0),
        .cell_clk(cell_clk), .cell_rst(cell_rst), .cell_ready(1'b1), .cell_lb_req(cell_lb_req),
        .cell_lb_we(cell_lb_we), .cell_lb_addr(cell_lb_addr), .cell_lb_wdata(cell_lb_wdata),
        .cell_lb_rdata(32'h1111_1111),
        .hist_ready(hist_ready), .hist_lb_req(hist_lb_req), .hist_lb_we(hist_lb_we),
        .hist_lb_addr(hist_lb_addr), .hist_lb_wdata(hist_lb_wdata), .hist_lb_rdata(hist_lb_rdata),
        .link_clk(cell_clk), .link_rst(cell_rst), .link_ready(1'b1), .link_lb_req(), .link_lb_we(),
        .link_lb_addr(), .link_lb_wdata(), .link_lb_rdata(32'h2222_2222));
    /* verilator lint_on PINCONNECTEMPTY */

    // CHECKS
    int c_mapped, c_unmapped, c_latency, c_write, c_not_ready, c_other;
    initial begin
        c_mapped = check_add("mapped target 5 offsets answered by the unit");
        c_unmapped = check_add("unmapped target 5 offsets refused without crossing");
        c_latency = check_add("lb_rdata taken in the fourth cell cycle after lb_req");
        c_write = check_add("writes reach the unit with their address and data");
        c_not_ready = check_add("refused with rb_err while the unit is not ready");
        c_other = check_add("no target 5 access reaches the cell registers");
    end

    // UNIT MODEL
    // The answer is the offset with a tag, shown only in the fourth cycle after lb_req, and the
    // poison word in every other cycle, so an early or late sample reads it.
    int          unit_reads = 0;
    int          unit_writes = 0;
    logic [11:0] last_addr;
    logic [31:0] last_data;
    logic [11:0] held_addr = 0;
    int          age = -1;
    int          cell_accesses = 0;

    always @(posedge cell_clk) begin
        hist_lb_rdata <= 32'hDEAD_BEEF;
        if (age >= 0)
            age++;
        if (age == 3)
            hist_lb_rdata <= {20'h5A5A5, held_addr};
        if (hist_lb_req) begin
            if (hist_lb_we) begin
                unit_writes++;
                last_addr = hist_lb_addr;
                last_data = hist_lb_wdata;
            end else begin
                unit_reads++;
                held_addr <= hist_lb_addr;
                age = 0;
            end
        end
        if (cell_lb_req)
            cell_accesses++;
    end

    // MASTER
    logic [31:0] read_data;
    logic        read_err;

    task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] data);
        @(negedge ref_clk);
        rb_req = 1;
        rb_we = we;
        rb_addr = addr;
        rb_wdata = data;
        @(negedge ref_clk);
        for (int limit = 0; limit < 2000 && !rb_ack; limit++)
            @(negedge ref_clk);
        read_data = rb_rdata;
        read_err = rb_err;
        rb_req = 0;
    endtask

    initial begin
        logic [11:0] mapped [$] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h800, 12'h804,
                                    12'h808, 12'hAB0, 12'hFF8, 12'hFFC};
        logic [11:0] unmapped [$] = '{12'h014, 12'h020, 12'h100, 12'h7FC, 12'h002, 12'h801, 12'hFFE};
        int reads_before;
        repeat (4) @(negedge ref_clk);
        ref_rst = 0;
        repeat (10) @(negedge cell_clk);
        cell_rst = 0;
        repeat (10) @(negedge ref_clk);

        // NOT READY
        reads_before = unit_reads;
        access(0, 16'h5800, 0);
        check(c_not_ready, read_err && read_data == 0 && unit_reads == reads_before,
              $sformatf("err %b data %h with the unit not ready", read_err, read_data));
        hist_ready = 1;
        repeat (10) @(negedge ref_clk);

        // MAPPED AND UNMAPPED OFFSETS
        foreach (mapped[i]) begin
            reads_before = unit_reads;
            access(0, {4'h5, mapped[i]}, 0);
            check(c_mapped, !read_err && unit_reads == reads_before + 1,
                  $sformatf("offset %h: err %b", mapped[i], read_err));
            check(c_latency, read_data == {20'h5A5A5, mapped[i]},
                  $sformatf("offset %h read %h", mapped[i], read_data));
        end
        foreach (unmapped[i]) begin
            reads_before = unit_reads;
            access(0, {4'h5, unmapped[i]}, 0);
            check(c_unmapped, read_err && read_data == 0 && unit_reads == reads_before,
                  $sformatf("offset %h: err %b data %h", unmapped[i], read_err, read_data));
        end

        // WRITES
        for (int i = 0; i < 8; i++) begin
            logic [31:0] value;
            value = $urandom();
            access(1, 16'h5000, value);
            check(c_write, !read_err && last_addr == 12'h000 && last_data == value && unit_writes == i + 1,
                  $sformatf("write %h: err %b, seen %h at %h", value, read_err, last_data, last_addr));
        end
        check(c_other, cell_accesses == 0, $sformatf("%0d cell register accesses", cell_accesses));
        report();
    end

endmodule

`default_nettype wire
