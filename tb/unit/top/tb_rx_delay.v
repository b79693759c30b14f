// Self-checking test of the run-time receive delays, from the local bus to the DELAYF of all nine ports.
`timescale 1ps/1ps
`default_nettype none

module tb_rx_delay;

    localparam PORTS = 9;
    localparam MGMT = 8;
    localparam [71:0] TAPS = {8'd55, 8'd59, 8'd59, 8'd44, 8'd55, 8'd36, 8'd34, 8'd59, 8'd59};
    localparam integer REPORT_LIMIT = 30;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*72-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= REPORT_LIMIT)
                    $display("%0t FAIL %0s", $time, name);
            end
        end
    endtask

    function [6:0] default_tap(input integer port);
        default_tap = TAPS[8*port +: 7];
    endfunction

    function [11:0] register_offset(input integer port);
        register_offset = (port == MGMT) ? 12'h060 : 12'h040 + 4 * port;
    endfunction

    // CLOCKS AND RESET
    reg ref_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg ref_rst = 1'b1;

    always #4000 ref_clk = ~ref_clk;
    always #3900 rx_clk = ~rx_clk;

    // Cycle 0 is the first cycle in which ref_rst reads low. The testbench moves ref_rst just
    // after an edge, as the reset synchronizer does.
    integer cycle = -1;

    always @(posedge ref_clk)
        #2 cycle = ref_rst ? -1 : cycle + 1;

    wire [3:0] frame_cycle = cycle[3:0];
    wire [31:0] frame = cycle >>> 4;

    // LOCAL BUS
    // The testbench drives the local bus itself, except in the acknowledge test, where the register
    // bus decoder drives it from rb_req.
    reg         bus_from_regbus = 1'b0;
    reg         test_req = 1'b0;
    reg         test_we = 1'b0;
    reg  [11:0] test_addr = 12'd0;
    reg  [31:0] test_wdata = 32'd0;

    wire        regbus_req;
    wire        regbus_we;
    wire [11:0] regbus_addr;
    wire [31:0] regbus_wdata;

    wire        lb_req = bus_from_regbus ? regbus_req : test_req;
    wire        lb_we = bus_from_regbus ? regbus_we : test_we;
    wire [11:0] lb_addr = bus_from_regbus ? regbus_addr : test_addr;
    wire [31:0] lb_wdata = bus_from_regbus ? regbus_wdata : test_wdata;
    wire [31:0] lb_rdata;

    // REGISTER BUS
    reg         rb_req = 1'b0;
    reg         rb_we = 1'b0;
    reg  [15:0] rb_addr = 16'd0;
    reg  [31:0] rb_wdata = 32'd0;
    wire        rb_ack;
    wire [31:0] rb_rdata;
    wire        rb_err;

    /* verilator lint_off PINCONNECTEMPTY */
    regbus decoder (
        .ref_clk(ref_clk), .ref_rst(ref_rst),
        .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .time_lb_req(), .time_lb_we(), .time_lb_addr(), .time_lb_wdata(), .time_lb_rdata(32'd0),
        .delay_lb_req(regbus_req), .delay_lb_we(regbus_we), .delay_lb_addr(regbus_addr),
        .delay_lb_wdata(regbus_wdata), .delay_lb_rdata(lb_rdata),
        .mgmt_lb_req(), .mgmt_lb_we(), .mgmt_lb_addr(), .mgmt_lb_wdata(), .mgmt_lb_rdata(32'd0),
        .flash_lb_req(), .flash_lb_we(), .flash_lb_addr(), .flash_lb_wdata(), .flash_lb_rdata(32'd0),
        .cell_clk(ref_clk), .cell_rst(1'b1), .cell_ready(1'b0),
        .cell_lb_req(), .cell_lb_we(), .cell_lb_addr(), .cell_lb_wdata(), .cell_lb_rdata(32'd0),
        .link_clk(ref_clk), .link_rst(1'b1), .link_ready(1'b0),
        .link_lb_req(), .link_lb_we(), .link_lb_addr(), .link_lb_wdata(), .link_lb_rdata(32'd0));

    // DUT
    wire [8:0] delay_loadn;
    wire [8:0] delay_move;
    wire [8:0] delay_direction;
    wire [8:0] delay_cflag;

    rx_delay_ctrl #(.DEFAULT_TAPS(TAPS)) dut (
        .ref_clk(ref_clk), .ref_rst(ref_rst),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata), .lb_rdata(lb_rdata),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
        .delay_cflag(delay_cflag));

    // PINS OF THE NINE PORTS
    // Each port's five DELAYF are read from the primitive models: tap, MOVE and DIRECTION at the
    // DELAYF, and the model's own count of control timing violations.
    wire [6:0]  delayf_tap [0:PORTS-1][0:4];
    wire [8:0]  delayf_move;
    wire [8:0]  delayf_direction;
    wire [31:0] delayf_violations [0:PORTS-1][0:4];

    genvar port_index;
    genvar pin_index;
    generate
        for (port_index = 0; port_index < 8; port_index = port_index + 1) begin : capture
            rgmii_rx_io #(.DELAY({25'd0, TAPS[8*port_index +: 7]})) pins (
                .rx_clk(rx_clk), .rxd(4'd0), .rx_ctl(1'b0),
                .rxd_rise(), .rxd_fall(), .ctl_rise(), .ctl_fall(),
                .ref_clk(ref_clk), .delay_loadn(delay_loadn[port_index]),
                .delay_move(delay_move[port_index]), .delay_direction(delay_direction[port_index]),
                .delay_cflag(delay_cflag[port_index]));

            for (pin_index = 0; pin_index < 5; pin_index = pin_index + 1) begin : pin
                assign delayf_tap[port_index][pin_index] = pins.pin[pin_index].input_delay.tap;
                assign delayf_violations[port_index][pin_index] = pins.pin[pin_index].input_delay.violations;
            end
            assign delayf_move[port_index] = pins.pin[4].input_delay.MOVE;
            assign delayf_direction[port_index] = pins.pin[4].input_delay.DIRECTION;
        end
    endgenerate

    wire phy_mdio;

    mgmt_io #(.RX_DELAY({25'd0, TAPS[8*MGMT +: 7]})) management (
        .mgmt_rxc(rx_clk), .mgmt_rx_ctl(1'b0), .mgmt_rxd(4'd0),
        .rxd_rise(), .rxd_fall(), .ctl_rise(), .ctl_fall(),
        .delay_loadn(delay_loadn[MGMT]), .delay_move(delay_move[MGMT]),
        .delay_direction(delay_direction[MGMT]), .delay_cflag(delay_cflag[MGMT]),
        .ref_clk(ref_clk), .ref_rst(ref_rst), .txd_rise(4'd0), .txd_fall(4'd0),
        .tx_ctl_rise(1'b0), .tx_ctl_fall(1'b0), .mgmt_txc(), .mgmt_tx_ctl(), .mgmt_txd(),
        .mdc(1'b0), .mdio_out(1'b0), .mdio_drive(1'b0), .mdio_in(), .phy_mdio(phy_mdio), .phy_mdc());
    /* verilator lint_on PINCONNECTEMPTY */

    generate
        for (pin_index = 0; pin_index < 5; pin_index = pin_index + 1) begin : management_pin
            assign delayf_tap[MGMT][pin_index] = management.receive[pin_index].input_delay.tap;
            assign delayf_violations[MGMT][pin_index] = management.receive[pin_index].input_delay.violations;
        end
    endgenerate
    assign delayf_move[MGMT] = management.receive[4].input_delay.MOVE;
    assign delayf_direction[MGMT] = management.receive[4].input_delay.DIRECTION;

    // REFERENCE MODEL
    // Target, tap in use, step and limit flag of each port as the register map describes them. A
    // write takes effect two cycles after its lb_req, where a read of the same register sees it.
    reg [6:0] model_target [0:PORTS-1];
    reg [6:0] model_tap [0:PORTS-1];
    reg       model_step [0:PORTS-1];       // this frame is a step
    reg       model_decision [0:PORTS-1];   // taken in the last cycle of a frame
    reg       model_direction [0:PORTS-1];
    reg       model_flag [0:PORTS-1];

    reg [6:0] write_target [0:PORTS-1];
    reg       write_seen [0:PORTS-1];
    integer   port;

    initial
        for (port = 0; port < PORTS; port = port + 1)
            write_seen[port] = 1'b0;

    // Writes seen on the local bus, whoever drives it, a cycle late as the unit's bus stage takes them
    integer    written;
    reg        staged_write = 1'b0;
    reg [11:0] staged_addr = 12'd0;
    reg [6:0]  staged_data = 7'd0;

    always @(posedge ref_clk) begin
        if (!ref_rst && staged_write)
            for (written = 0; written < PORTS; written = written + 1)
                if (staged_addr == register_offset(written)) begin
                    write_target[written] = staged_data;
                    write_seen[written] = 1'b1;
                end
        staged_write <= !ref_rst && lb_req && lb_we;
        staged_addr <= lb_addr;
        staged_data <= lb_wdata[6:0];
    end

    // The model and the control checks run at the falling edge, on the values held in the cycle.
    integer reset_cycles = 0;
    reg [8:0] last_move = 9'd0;
    reg [8:0] last_direction = 9'd0;
    reg [8:0] last_delayf_move = 9'd0;
    reg       last_out_of_reset = 1'b0;
    integer   monitor_port;
    integer   pin;
    integer   move_rise_cycle [0:PORTS-1];

    always @(negedge ref_clk) begin
        if (ref_rst || cycle < 0) begin
            reset_cycles = reset_cycles + 1;
            for (monitor_port = 0; monitor_port < PORTS; monitor_port = monitor_port + 1) begin
                model_target[monitor_port] = default_tap(monitor_port);
                model_tap[monitor_port] = default_tap(monitor_port);
                model_step[monitor_port] = 1'b0;
                model_decision[monitor_port] = 1'b0;
                model_flag[monitor_port] = 1'b0;
                write_seen[monitor_port] = 1'b0;
            end
            if (reset_cycles >= 2) begin
                check(delay_loadn == 9'd0, "LOADN low during the reference reset");
                check(delay_move == 9'd0, "no MOVE during the reference reset");
            end
            last_out_of_reset = 1'b0;
        end else begin
            reset_cycles = 0;
            for (monitor_port = 0; monitor_port < PORTS; monitor_port = monitor_port + 1) begin
                if (write_seen[monitor_port]) begin
                    model_target[monitor_port] = write_target[monitor_port];
                    write_seen[monitor_port] = 1'b0;
                end

                // Step frame
                if (frame_cycle == 4'd0) begin
                    model_step[monitor_port] = frame >= 2 && model_decision[monitor_port];
                    if (model_step[monitor_port])
                        model_direction[monitor_port] =
                            model_target[monitor_port] < model_tap[monitor_port];
                end
                if (frame_cycle == 4'd5 && model_step[monitor_port])
                    model_tap[monitor_port] = model_direction[monitor_port] ? model_tap[monitor_port] - 7'd1
                                                                            : model_tap[monitor_port] + 7'd1;
                if (frame_cycle == 4'd15) begin
                    if (model_step[monitor_port])
                        model_flag[monitor_port] = model_direction[monitor_port] ? model_tap[monitor_port] == 7'd0
                                                                                 : model_tap[monitor_port] == 7'd127;
                    model_decision[monitor_port] = model_tap[monitor_port] != model_target[monitor_port];
                end

                // Controller outputs
                check(delay_loadn[monitor_port] == (frame >= 1), "LOADN low in the first frame only");
                check(delay_move[monitor_port] ==
                      (model_step[monitor_port] && frame_cycle >= 4'd1 && frame_cycle <= 4'd4),
                      "MOVE high in frame cycles 1 to 4 of a step only");
                if (model_step[monitor_port])
                    check(delay_direction[monitor_port] == model_direction[monitor_port],
                          "DIRECTION toward the target through the step");
                else if (last_out_of_reset)
                    check(delay_direction[monitor_port] == last_direction[monitor_port],
                          "DIRECTION kept by a port that does not step");

                // The DELAYF takes MOVE and DIRECTION one cycle later, from the stage beside the pins
                if (last_out_of_reset) begin
                    check(delayf_move[monitor_port] == last_move[monitor_port], "MOVE at the DELAYF one cycle later");
                    check(delayf_direction[monitor_port] == last_direction[monitor_port],
                          "DIRECTION at the DELAYF one cycle later");
                end
                if (delayf_move[monitor_port] && !last_delayf_move[monitor_port] && move_rise_cycle[monitor_port] < 0)
                    move_rise_cycle[monitor_port] = cycle;

                // Five DELAYF of a port hold one tap, the count of rx_delay_ctrl except while a
                // step is on its way to the DELAYF
                for (pin = 1; pin < 5; pin = pin + 1)
                    check(delayf_tap[monitor_port][pin] == delayf_tap[monitor_port][0], "five DELAYF of a port on one tap");
                if (model_step[monitor_port] && frame_cycle >= 4'd2 && frame_cycle <= 4'd4)
                    check(delayf_tap[monitor_port][0] == (model_direction[monitor_port] ? model_tap[monitor_port] - 7'd1
                                                                                        : model_tap[monitor_port] + 7'd1),
                          "DELAYF one step ahead of the count between MOVE and cycle 5");
                else
                    check(delayf_tap[monitor_port][0] == model_tap[monitor_port], "DELAYF tap equals the tap in use");
            end
            last_out_of_reset = 1'b1;
        end
        last_move = delay_move;
        last_direction = delay_direction;
        last_delayf_move = delayf_move;
    end

    function [31:0] model_register(input integer port);
        model_register = {14'd0, model_flag[port],
                          model_tap[port] != model_target[port] || model_step[port],
                          1'b0, model_tap[port], 1'b0, model_target[port]};
    endfunction

    // BUS ACCESSES
    // lb_req is high for one cycle and lb_rdata is taken two cycles later. A read is compared with
    // the model in its request cycle and in the cycle after, since the register may show either.
    task bus_write(input integer port, input [31:0] data);
        begin
            @(posedge ref_clk);
            #1;
            test_req = 1'b1;
            test_we = 1'b1;
            test_addr = register_offset(port);
            test_wdata = data;
            @(posedge ref_clk);
            #1;
            test_req = 1'b0;
            test_we = 1'b0;
        end
    endtask

    reg [31:0] read_data;
    reg [31:0] model_in_request;
    reg [31:0] model_after;

    task bus_read(input integer port);
        begin
            @(posedge ref_clk);
            #1;
            test_req = 1'b1;
            test_we = 1'b0;
            test_addr = register_offset(port);
            @(negedge ref_clk);
            model_in_request = model_register(port);
            @(posedge ref_clk);
            #1;
            test_req = 1'b0;
            @(negedge ref_clk);
            model_after = model_register(port);
            @(negedge ref_clk);
            read_data = lb_rdata;
            check(read_data == model_in_request || read_data == model_after,
                  "RX_DELAY reads target, tap in use, moving and limit");
            if (read_data != model_in_request && read_data != model_after)
                $display("%0t   port %0d read %h, model %h or %h", $time, port, read_data,
                         model_in_request, model_after);
        end
    endtask

    // Polls a port as the centring procedure does, until [16] reads 0
    integer polls;

    task wait_settled(input integer port);
        begin
            polls = 0;
            read_data = 32'h1_0000;
            while (read_data[16] && polls < 1000) begin
                repeat (7) @(posedge ref_clk);
                bus_read(port);
                polls = polls + 1;
            end
            check(!read_data[16], "port settles within 1,000 polls");
        end
    endtask

    task wait_frame_cycle(input [3:0] wanted);
        begin
            @(negedge ref_clk);
            while (frame_cycle != wanted)
                @(negedge ref_clk);
        end
    endtask

    task reference_reset(input integer cycles);
        begin
            @(posedge ref_clk);
            #1 ref_rst = 1'b1;
            repeat (cycles) @(posedge ref_clk);
            #1 ref_rst = 1'b0;
        end
    endtask

    task check_settings;
        begin
            for (port = 0; port < PORTS; port = port + 1) begin
                bus_read(port);
                check(read_data[16] == 1'b0, "not moving");
                check(read_data[6:0] == model_target[port] && read_data[14:8] == model_target[port],
                      "tap in use at the target");
                check(delayf_tap[port][0] == model_target[port], "DELAYF at the target");
            end
        end
    endtask

    // STIMULUS
    integer step;
    integer phase;
    integer ack_cycle;
    integer request_cycle;
    integer violations;
    integer least_margin = 1000;
    reg [6:0] mgmt_target;

    initial begin
        for (port = 0; port < PORTS; port = port + 1)
            move_rise_cycle[port] = -1;
        repeat (6) @(posedge ref_clk);
        #1 ref_rst = 1'b0;

        // Power-up: every DELAYF and register at DEL_VALUE, the limit flag clear
        repeat (40) @(posedge ref_clk);
        for (port = 0; port < PORTS; port = port + 1) begin
            bus_read(port);
            check(read_data == {8'd0, 1'b0, default_tap(port), 1'b0, default_tap(port)},
                  "DEL_VALUE after the reference reset");
            for (pin = 0; pin < 5; pin = pin + 1)
                check(delayf_tap[port][pin] == default_tap(port), "DELAYF loaded with DEL_VALUE");
        end

        // Nine ports at once, each to its own target; port 4 is left alone and port 6 rewritten
        // with its own value, so neither may move.
        bus_write(0, 62);
        bus_write(1, 56);
        bus_write(2, 40);
        bus_write(3, 30);
        bus_write(5, 45);
        bus_write(6, 59);
        bus_write(7, 50);
        bus_write(MGMT, 57);
        repeat (20) @(posedge ref_clk);
        bus_read(7);
        check(read_data[16] && read_data[6:0] == 7'd50, "moving with the new target");
        for (port = 0; port < PORTS; port = port + 1)
            wait_settled(port);
        check_settings;

        // Upper bits of the write ignored
        bus_write(5, 32'hFFFF_FF80 | 32'd47);
        wait_settled(5);
        check(read_data[6:0] == 7'd47 && read_data[31:17] == 15'd0, "upper bits of a write ignored");

        // Whole range: port 2 to tap 127 sets the limit flag, one step back clears it, and the
        // way down to tap 0 sets it again
        bus_write(2, 127);
        wait_settled(2);
        check(read_data[17] && read_data[14:8] == 7'd127, "limit flag at tap 127");
        bus_write(2, 126);
        wait_settled(2);
        check(!read_data[17] && read_data[14:8] == 7'd126, "limit flag clear after a step from 127");
        bus_write(2, 0);
        wait_settled(2);
        check(read_data[17] && read_data[14:8] == 7'd0, "limit flag at tap 0");
        bus_write(2, 1);
        wait_settled(2);
        check(!read_data[17], "limit flag clear after a step from 0");

        // A write during a move: the step under way completes and the delay turns back
        bus_write(3, 50);
        wait_frame_cycle(4'd2);
        repeat (3 * 16) @(negedge ref_clk);
        bus_write(3, 40);
        wait_settled(3);
        check(read_data[14:8] == 7'd40, "new target taken during a move");
        bus_write(3, 20);
        repeat (5 * 16) @(negedge ref_clk);
        bus_write(3, 30);
        wait_settled(3);
        check(read_data[14:8] == 7'd30, "reversed during a move");

        // The management port's write through the register bus is acknowledged before the
        // DELAYF sees its first MOVE, for a request in every cycle of the frame
        bus_from_regbus = 1'b1;
        mgmt_target = 7'd57;
        for (phase = 0; phase < 16; phase = phase + 1) begin
            wait_frame_cycle(phase[3:0]);
            mgmt_target = (phase % 2) ? mgmt_target - 7'd1 : mgmt_target + 7'd1;
            move_rise_cycle[MGMT] = -1;
            @(posedge ref_clk);
            #1;
            rb_req = 1'b1;
            rb_we = 1'b1;
            rb_addr = 16'h0060;
            rb_wdata = {25'd0, mgmt_target};
            @(negedge ref_clk);
            request_cycle = cycle;
            while (!rb_ack)
                @(negedge ref_clk);
            ack_cycle = cycle;
            check(!rb_err, "RX_DELAY write acknowledged without error");
            @(posedge ref_clk);
            #1;
            rb_req = 1'b0;
            rb_we = 1'b0;
            repeat (40) @(posedge ref_clk);
            check(move_rise_cycle[MGMT] > ack_cycle, "management write acknowledged before its first step");
            if (move_rise_cycle[MGMT] - ack_cycle < least_margin)
                least_margin = move_rise_cycle[MGMT] - ack_cycle;
            if (move_rise_cycle[MGMT] <= ack_cycle)
                $display("%0t   request in frame cycle %0d: rb_ack in cycle %0d, MOVE at the DELAYF in cycle %0d",
                         $time, phase, ack_cycle, move_rise_cycle[MGMT]);
            check(move_rise_cycle[MGMT] >= 0 && move_rise_cycle[MGMT] - request_cycle <= 36,
                  "management step within the next two frames");
        end
        #1;
        bus_from_regbus = 1'b0;
        wait_settled(MGMT);
        $display("management write: first MOVE at the DELAYF at least %0d cycles after rb_ack", least_margin);

        // Reference reset in the middle of a move, with MOVE high: LOADN returns every port to
        // DEL_VALUE in one jump. A write in the first frame after it steps in the third frame.
        bus_write(0, 100);
        bus_write(MGMT, 20);
        repeat (5 * 16) @(negedge ref_clk);
        wait_frame_cycle(4'd2);
        reference_reset(5);
        bus_write(1, 61);
        @(negedge ref_clk);
        check(delay_loadn == 9'd0, "LOADN low after the reset");
        for (port = 0; port < PORTS; port = port + 1)
            for (pin = 0; pin < 5; pin = pin + 1)
                check(delayf_tap[port][pin] == default_tap(port), "DELAYF back at DEL_VALUE after the reset");
        for (port = 0; port < PORTS; port = port + 1) begin
            bus_read(port);
            check(read_data == {15'd0, port == 1, 1'b0, default_tap(port), 1'b0, port == 1 ? 7'd61 : default_tap(port)},
                  "register back at DEL_VALUE after the reset");
        end
        wait_settled(1);
        check(read_data[14:8] == 7'd61, "first move after the reset");
        check_settings;

        // Reset during a move toward tap 0 with the limit flag set before it
        bus_write(6, 0);
        wait_settled(6);
        check(read_data[17], "limit flag at tap 0");
        reference_reset(3);
        repeat (24) @(negedge ref_clk);
        bus_read(6);
        check(!read_data[17] && read_data[14:8] == default_tap(6), "limit flag zero after the reset");

        // Control timing seen by every DELAYF model
        violations = 0;
        for (port = 0; port < PORTS; port = port + 1)
            for (pin = 0; pin < 5; pin = pin + 1)
                violations = violations + delayf_violations[port][pin];
        check(violations == 0, "no MOVE or DIRECTION timing violation at any DELAYF");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "receive delay checks failed");
        $finish;
    end

    initial begin
        #(2_000_000_000);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
