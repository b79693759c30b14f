// Self-checking test of the link start-up sequence of clock_gen at lock and on link resets.
`timescale 1ps/1ps
`default_nettype none

module tb_link_start;

    localparam LINK_RESETS = 6;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("%0t FAIL %0s", $time, name);
            end
        end
    endtask

    // CLOCKS
    reg ref_clk = 1'b0;
    reg mgmt_rx_clk = 1'b0;
    reg board_rst_n = 1'b0;

    always #4000 ref_clk = ~ref_clk;
    always #4100 mgmt_rx_clk = ~mgmt_rx_clk;

    // 100 ns is a rising edge of ref_clk, so the board reset ends DRIVE_DELAY after it, as from a
    // register, and neither simulator orders it against the first flip-flop of the synchronizer.
    localparam DRIVE_DELAY = 1000;

    // DUT
    wire link_eclk;
    wire link_sclk;
    wire cell_clk;
    wire ref_rst;
    wire cell_rst;
    wire link_rst;
    wire link_gear_rst;
    wire mgmt_rx_rst;
    wire board_rst;

    clock_gen dut (
        .ref_clk(ref_clk), .board_rst_n(board_rst_n), .mgmt_rx_clk(mgmt_rx_clk),
        .link_eclk(link_eclk), .link_sclk(link_sclk), .cell_clk(cell_clk),
        .ref_rst(ref_rst), .cell_rst(cell_rst), .link_rst(link_rst), .link_gear_rst(link_gear_rst),
        .mgmt_rx_rst(mgmt_rx_rst), .board_rst(board_rst));

    // SEQUENCE CHECKS
    // The edge clock counts as stopped once ECLKSYNCB has taken STOP on a falling edge.
    wire stopped = dut.edge_sync.stopped;
    wire stop = dut.edge_sync.STOP;
    wire divider_rst = dut.divider.RST;

    integer sequences = 0;
    integer eclk_edges = 0;                 // since the stop was last released
    integer first_sclk_edge = -1;
    reg     stop_released = 1'b0;

    always @(posedge stop)
        sequences = sequences + 1;

    // The power-up steps from x during the board reset are not checked.
    always @(posedge divider_rst)
        if (board_rst_n)
            check(stopped && !link_eclk, "CLKDIVF reset asserted with the edge clock stopped");

    always @(negedge divider_rst)
        if (board_rst_n)
            check(stopped && !link_eclk, "CLKDIVF reset released with the edge clock stopped");

    always @(negedge link_gear_rst)
        if (board_rst_n)
            check(stopped && !link_eclk, "gearing reset released with the edge clock stopped");

    always @(negedge stop) if (board_rst_n) begin
        check(!divider_rst && !link_gear_rst, "STOP released after the resets");
        check(link_rst, "link logic still in reset when STOP is released");
        eclk_edges = 0;
        stop_released = 1'b1;
    end

    always @(posedge link_eclk)
        eclk_edges = eclk_edges + 1;

    // Every start must give link_sclk the same phase against the first edge-clock edge.
    always @(posedge link_sclk)
        if (stop_released) begin
            stop_released = 1'b0;
            if (first_sclk_edge < 0)
                first_sclk_edge = eclk_edges;
            check(eclk_edges == first_sclk_edge, "link_sclk rises on the same edge after every start");
        end

    always @(negedge link_rst)
        if (board_rst_n)
            check(!stop && !divider_rst, "link logic released after the start-up sequence");

    // STIMULUS
    integer i;

    initial begin
        #(100_000 + DRIVE_DELAY);
        board_rst_n = 1'b1;
        wait (!link_rst);
        check(sequences == 1, "one sequence at lock");

        // Link resets alone, each released at another ref_clk phase against the edge clock.
        for (i = 0; i < LINK_RESETS; i = i + 1) begin
            #(200_000 + 1300 * i);
            force dut.link_reset_sync.rst_in = 1'b1;
            #(50_000);
            check(link_rst && !divider_rst && !stop, "link held in reset with the clocks running");
            release dut.link_reset_sync.rst_in;
            wait (!link_rst);
        end
        #(100_000);
        check(sequences == LINK_RESETS + 1, "one sequence on every link reset");
        check(first_sclk_edge >= 0, "link_sclk seen after a start");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "link start-up checks failed");
        $finish;
    end

    initial begin
        #(20_000_000);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
