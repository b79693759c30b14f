`timescale 1ps/1ps
`default_nettype none

module tb_fourstate;

    // RUN LENGTHS
    // The board reset outlasts PLL lock (64 stable ref_clk cycles, about 0.53 us). Every
    // internal reset then leaves its synchronizer two cycles of its own clock after the board
    // reset, and up to one more cycle passes before the first flop samples the release. The
    // slowest such clock is cell_clk, so every internal reset must be low 3 x 11.1 ns, rounded
    // up to 40 ns, after the later of release and lock. A pin is judged from the release of its
    // own domain's reset, so no settling time hides an unknown that a pipeline flushes out. The
    // window is longer than the free-list initialization (2,048 cell_clk cycles, 22.8 us) and
    // the port recovery (11.4 us).
    // The link leaves reset through its start-up sequence instead: two ref_clk cycles of request
    // synchronizer, 12 ref_clk cycles of sequence and two link_sclk cycles, 123 ns, rounded up to
    // 160 ns (Clock and reset plan, link start-up).
    localparam real RESET_HOLD_PS = 2.0e6;
    localparam real SETTLE_PS = 40.0e3;
    localparam real LINK_SETTLE_PS = 160.0e3;
    localparam real WINDOW_PS = 66.0e6;

    // Traffic inside the window, from its start. Capture frames wait for the free-list
    // initialization, and the MDIO read frame takes 64 MDC cycles of 512 ns.
    localparam real CREDIT_START_PS = 3.0e6;
    localparam real COMMAND_START_PS = 3.0e6;
    localparam real CAPTURE_START_PS = 26.0e6;
    localparam real REPLY_WAIT_PS = 10.0e6;
    localparam real MDIO_WAIT_PS = 45.0e6;
    localparam real HIST_WAIT_PS = 36.0e6;

    // Three good frames on each of ports 0, 2, 5 and 7
    localparam [7:0] TRAFFIC_PORTS = 8'b1010_0101;
    localparam integer FRAMES_PER_PORT = 3;

    localparam real REF_HALF_PS = 4000.0;

    // BOARD
    reg         ref_clk;
    reg         board_rst_n;                 // unknown until the supervisor acts
    wire [7:0]  cap_rxc;
    wire        mgmt_rxc;
    wire [7:0]  cap_rx_ctl;
    wire [31:0] cap_rxd;
    reg         mgmt_rx_ctl = 1'b0;
    reg  [3:0]  mgmt_rxd = 4'd0;
    reg         pps_in = 1'b0;
    reg         link_credit = 1'b0;

    wire        mgmt_txc;
    wire        mgmt_tx_ctl;
    wire [3:0]  mgmt_txd;
    wire        phy_mdc;
    wire        phy_mdio;
    wire        phy_rst_n;
    wire [15:0] link_data;
    wire        link_clk;
    wire [1:0]  link_frame;
    wire        qspi_cs_n;
    wire [3:0]  qspi_dq;
    wire        programn_out;

    // MDIO, WP# and HOLD# have pull-ups on the board
    pullup (phy_mdio);
    pullup (qspi_dq[2]);
    pullup (qspi_dq[3]);

    massicot_top dut (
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

    // The flash clock leaves through USRMCLK, which has no fabric output
    wire flash_sck = dut.u_flash_clock.mclk;

    qspi_flash u_flash (
        .sck(flash_sck),
        .cs_n(qspi_cs_n),
        .dq(qspi_dq)
    );

    // CLOCKS
    initial begin
        ref_clk = 1'b0;
        forever #(REF_HALF_PS) ref_clk = ~ref_clk;
    end

    // Receive clocks 0 to 7 and the management clock (index 8), each with its own offset in ppm
    // and start phase. Edges are placed from absolute times, so the offset holds to 1 ps.
    localparam [9*16-1:0] RX_PPM = {16'sd30, -16'sd75, 16'sd75, -16'sd25, 16'sd25, -16'sd50,
                                    16'sd50, -16'sd100, 16'sd100};
    wire [8:0] rx_clocks;

    genvar clock_index;
    generate
        for (clock_index = 0; clock_index < 9; clock_index = clock_index + 1) begin : rx_clock
            localparam integer PPM = $signed({{16{RX_PPM[16*clock_index+15]}},
                                              RX_PPM[16*clock_index +: 16]});
            localparam real HALF_PS = 4000.0 / (1.0 + PPM * 1.0e-6);
            localparam real START_PS = 700.0 + 437.0 * clock_index;
            reg clock;

            initial begin : run
                real next_edge;
                integer edges;
                $display("receive clock %0d: %0d ppm, half period %0.3f ps", clock_index, PPM,
                         HALF_PS);
                clock = 1'b0;
                edges = 0;
                forever begin
                    next_edge = START_PS + edges * HALF_PS;
                    /* verilator lint_off ZERODLY */
                    #(next_edge - $realtime);
                    /* verilator lint_on ZERODLY */
                    clock = ~clock;
                    edges = edges + 1;
                end
            end

            assign rx_clocks[clock_index] = clock;
        end
    endgenerate

    assign cap_rxc = rx_clocks[7:0];
    assign mgmt_rxc = rx_clocks[8];


    // INTERNAL SIGNALS
    wire [7:0] rx_reset;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : port_reset
            assign rx_reset[port] = dut.capture[port].u_port.rx_rst;
        end
    endgenerate

    wire link_eclk = dut.link_eclk;
    wire link_lock = dut.u_clock_gen.link_lock;
    wire cell_lock = dut.u_clock_gen.cell_lock;
    wire mdio_drive = dut.mdio_drive;
    wire [3:0] flash_dq_drive = dut.flash_dq_drive;

    // CHECK TABLE
    localparam integer CHECKS = 48;
    localparam integer C_LINK_LOCK = 0;
    localparam integer C_CELL_LOCK = 1;
    localparam integer C_REF_RST = 2;
    localparam integer C_CELL_RST = 3;
    localparam integer C_LINK_RST = 4;
    localparam integer C_MGMT_RX_RST = 5;
    localparam integer C_RX_RST = 6;             // 6 to 13, one a port
    localparam integer C_CELL_READY = 14;
    localparam integer C_LINK_READY = 15;
    localparam integer C_PHY_RST = 16;
    localparam integer C_MDC = 17;
    localparam integer C_MDIO = 18;
    localparam integer C_TXC = 19;
    localparam integer C_TX_CTL = 20;
    localparam integer C_TXD = 21;
    localparam integer C_LINK_CLK = 22;
    localparam integer C_LINK_FRAME = 23;
    localparam integer C_LINK_DATA = 24;
    localparam integer C_CS = 25;
    localparam integer C_SCK = 26;
    localparam integer C_DQ = 27;
    localparam integer C_PROGRAMN = 28;
    localparam integer C_PROGRAMN_HIGH = 29;
    localparam integer C_CREDIT_SEEN = 30;
    localparam integer C_RESET_HELD = 31;
    localparam integer C_REPLY_ID = 32;
    localparam integer C_REPLY_SCRATCH_WRITE = 33;
    localparam integer C_REPLY_SCRATCH_READ = 34;
    localparam integer C_REPLY_MDIO_WRITE = 35;
    localparam integer C_REPLY_FLASH_READ = 36;
    localparam integer C_REPLY_MDIO_READ = 37;
    localparam integer C_REPLY_KNOWN = 38;
    localparam integer C_MDIO_FRAME = 39;
    localparam integer C_RECORDS = 40;
    localparam integer C_RECORD_BYTES = 41;
    localparam integer C_LINK_WORDS = 42;
    localparam integer C_FREEZE_WRITE = 43;
    localparam integer C_FREEZE_DONE = 44;
    localparam integer C_HIST_REGISTERS = 45;
    localparam integer C_HIST_PORT0_LENGTH = 46;
    localparam integer C_HIST_PORT2_INTERVAL = 47;

    reg [8*64-1:0] check_name [0:CHECKS-1];
    reg [8*64-1:0] name_text;
    integer samples [0:CHECKS-1];
    integer least [0:CHECKS-1];              // fewest samples of a complete window
    integer misses [0:CHECKS-1];
    real    first_miss [0:CHECKS-1];
    integer n;

    initial begin
        check_name[C_LINK_LOCK]     = "link PLL locked";
        check_name[C_CELL_LOCK]     = "cell PLL locked";
        check_name[C_REF_RST]       = "ref_rst released";
        check_name[C_CELL_RST]      = "cell_rst released";
        check_name[C_LINK_RST]      = "link_rst released";
        check_name[C_MGMT_RX_RST]   = "mgmt_rx_rst released";
        for (n = 0; n < 8; n = n + 1) begin
            $sformat(name_text, "rx_rst[%0d] released", n);
            check_name[C_RX_RST + n] = name_text;
        end
        check_name[C_CELL_READY]    = "cell_ready at end of window";
        check_name[C_LINK_READY]    = "link_ready at end of window";
        check_name[C_PHY_RST]       = "phy_rst_n known";
        check_name[C_MDC]           = "phy_mdc known";
        check_name[C_MDIO]          = "phy_mdio drive and value known";
        check_name[C_TXC]           = "mgmt_txc known";
        check_name[C_TX_CTL]        = "mgmt_tx_ctl known";
        check_name[C_TXD]           = "mgmt_txd[3:0] known";
        check_name[C_LINK_CLK]      = "link_clk known";
        check_name[C_LINK_FRAME]    = "link_frame known";
        check_name[C_LINK_DATA]     = "link_data[15:0] known";
        check_name[C_CS]            = "qspi_cs_n known";
        check_name[C_SCK]           = "flash clock (USRMCLK) known";
        check_name[C_DQ]            = "qspi_dq drive and value known";
        check_name[C_PROGRAMN]      = "programn_out known";
        check_name[C_PROGRAMN_HIGH] = "programn_out high";
        check_name[C_CREDIT_SEEN]   = "link credit toggles taken";
        check_name[C_RESET_HELD]    = "internal resets asserted by the board reset";
        check_name[C_REPLY_ID]      = "reply to READ ID";
        check_name[C_REPLY_SCRATCH_WRITE] = "reply to WRITE SCRATCH";
        check_name[C_REPLY_SCRATCH_READ] = "reply to READ SCRATCH";
        check_name[C_REPLY_MDIO_WRITE] = "reply to WRITE MDIO_COMMAND";
        check_name[C_REPLY_FLASH_READ] = "reply to FLASH_READ";
        check_name[C_REPLY_MDIO_READ] = "reply to READ MDIO_STATUS";
        check_name[C_REPLY_KNOWN]   = "reply nibbles known, TX_CTL equal on both edges";
        check_name[C_MDIO_FRAME]    = "one MDIO read frame for PHY 3, register 2";
        check_name[C_RECORDS]       = "one record on the link for every frame sent";
        check_name[C_RECORD_BYTES]  = "records equal to the frames sent";
        check_name[C_LINK_WORDS]    = "link words aligned on both frame pairs";
        check_name[C_FREEZE_WRITE]  = "reply to WRITE COUNTER_CONTROL freeze";
        check_name[C_FREEZE_DONE]   = "reply to READ COUNTER_CONTROL, [8] clear";
        check_name[C_HIST_REGISTERS] = "reply to READ HIST_FLAGS to HIST_LAYOUT";
        check_name[C_HIST_PORT0_LENGTH] = "reply to HIST_READ port 0 length bins 0 to 11";
        check_name[C_HIST_PORT2_INTERVAL] = "reply to HIST_READ port 2 interval bins 7 to 11";
        // One sample a clock cycle, or an edge for the DDR pins, less 1% for the window's ends
        for (n = 0; n < CHECKS; n = n + 1)
            least[n] = 1;
        for (n = C_LINK_LOCK; n <= C_RX_RST + 7; n = n + 1)
            least[n] = $rtoi(0.99 * WINDOW_PS / (2.0 * REF_HALF_PS));
        for (n = C_PHY_RST; n <= C_PROGRAMN_HIGH; n = n + 1)
            least[n] = $rtoi(0.99 * WINDOW_PS / (2.0 * REF_HALF_PS));
        for (n = C_TXC; n <= C_TXD; n = n + 1)
            least[n] = $rtoi(0.99 * WINDOW_PS / REF_HALF_PS);
        for (n = C_LINK_CLK; n <= C_LINK_DATA; n = n + 1)
            least[n] = $rtoi(0.99 * WINDOW_PS / (1.0e6 / 600.0));
        // The replies of eleven commands give 889 bytes or more, a record for every frame, a link
        // word every 6.67 ns
        least[C_REPLY_KNOWN] = 12 * 72;
        least[C_RECORDS] = 8;
        least[C_RECORD_BYTES] = 4 * FRAMES_PER_PORT;
        least[C_LINK_WORDS] = $rtoi(0.98 * (WINDOW_PS - LINK_SETTLE_PS) / (4.0e6 / 600.0));
        for (n = 0; n < CHECKS; n = n + 1) begin
            samples[n] = 0;
            misses[n] = 0;
            first_miss[n] = 0.0;
        end
    end

    // A miss is reported once, with its value, and then only counted. The task is automatic
    // because processes on coinciding edges call it in one time step.
    task automatic note;
        /* verilator lint_off UNUSEDSIGNAL */
        input integer index;
        /* verilator lint_on UNUSEDSIGNAL */
        input miss;
        input integer width;
        input [63:0] value;
        integer bit_index;
        begin
            samples[index] = samples[index] + 1;
            if (miss) begin
                if (misses[index] == 0) begin
                    first_miss[index] = $realtime;
                    $write("  %0s: first miss at %0.3f us, value ", check_name[index],
                           $realtime / 1.0e6);
                    for (bit_index = width - 1; bit_index >= 0; bit_index = bit_index - 1)
                        $write("%b", value[bit_index]);
                    $write("\n");
                end
                misses[index] = misses[index] + 1;
            end
        end
    endtask

    // SAMPLING
    reg window = 1'b0;
    reg settled = 1'b0;
    reg link_settled = 1'b0;
    wire ref_pins = window && dut.ref_rst === 1'b0;
    wire link_pins = window && dut.link_rst === 1'b0;

    always @(posedge ref_clk or negedge ref_clk)
        if (ref_pins) begin
            note(C_TXC, ^mgmt_txc === 1'bx, 1, {63'd0, mgmt_txc});
            note(C_TX_CTL, ^mgmt_tx_ctl === 1'bx, 1, {63'd0, mgmt_tx_ctl});
            note(C_TXD, ^mgmt_txd === 1'bx, 4, {60'd0, mgmt_txd});
        end

    always @(posedge ref_clk)
        if (settled) begin
            note(C_LINK_LOCK, link_lock !== 1'b1, 1, {63'd0, link_lock});
            note(C_CELL_LOCK, cell_lock !== 1'b1, 1, {63'd0, cell_lock});
            note(C_REF_RST, dut.ref_rst !== 1'b0, 1, {63'd0, dut.ref_rst});
            note(C_CELL_RST, dut.cell_rst !== 1'b0, 1, {63'd0, dut.cell_rst});
            if (link_settled)
                note(C_LINK_RST, dut.link_rst !== 1'b0, 1, {63'd0, dut.link_rst});
            note(C_MGMT_RX_RST, dut.mgmt_rx_rst !== 1'b0, 1, {63'd0, dut.mgmt_rx_rst});
            for (n = 0; n < 8; n = n + 1)
                note(C_RX_RST + n, rx_reset[n] !== 1'b0, 1, {63'd0, rx_reset[n]});
        end

    always @(posedge ref_clk)
        if (ref_pins) begin
            note(C_PHY_RST, ^phy_rst_n === 1'bx, 1, {63'd0, phy_rst_n});
            note(C_MDC, ^phy_mdc === 1'bx, 1, {63'd0, phy_mdc});
            note(C_MDIO, ^{mdio_drive, phy_mdio & mdio_drive} === 1'bx, 2,
                 {62'd0, mdio_drive, phy_mdio});
            note(C_CS, ^qspi_cs_n === 1'bx, 1, {63'd0, qspi_cs_n});
            note(C_SCK, ^flash_sck === 1'bx, 1, {63'd0, flash_sck});
            note(C_DQ, ^{flash_dq_drive, qspi_dq & flash_dq_drive} === 1'bx, 8,
                 {56'd0, flash_dq_drive, qspi_dq});
            note(C_PROGRAMN, ^programn_out === 1'bx, 1, {63'd0, programn_out});
            note(C_PROGRAMN_HIGH, programn_out !== 1'b1, 1, {63'd0, programn_out});
        end

    // The link pins change on both edges of the 300 MHz edge clock
    always @(posedge link_eclk or negedge link_eclk)
        if (link_pins) begin
            note(C_LINK_CLK, ^link_clk === 1'bx, 1, {63'd0, link_clk});
            note(C_LINK_FRAME, ^link_frame === 1'bx, 2, {62'd0, link_frame});
            note(C_LINK_DATA, ^link_data === 1'bx, 16, {48'd0, link_data});
        end

    always @(posedge link_lock)
        $display("link PLL locked at %0.3f us", $realtime / 1.0e6);

    always @(posedge cell_lock)
        $display("cell PLL locked at %0.3f us", $realtime / 1.0e6);

    always @(negedge dut.ref_rst)
        $display("ref_rst released at %0.3f us", $realtime / 1.0e6);

    always @(negedge dut.cell_rst)
        $display("cell_rst released at %0.3f us", $realtime / 1.0e6);

    always @(negedge dut.link_rst)
        $display("link_rst released at %0.3f us", $realtime / 1.0e6);

    // CAPTURE FRAMES
    localparam integer LONGEST_FRAME = 256;
    localparam real RGMII_QUARTER_PS = 2000.0;   // data centred between the clock edges

    reg [7:0] sent_bytes [0:8*FRAMES_PER_PORT*LONGEST_FRAME-1];

    function integer frame_length;
        input integer port;
        input integer index;
        begin
            case (index)
                0:       frame_length = 64;
                1:       frame_length = 93 + 11 * port;
                default: frame_length = 160 + 13 * port;
            endcase
        end
    endfunction

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0] data;
        integer bit_index;
        begin
            crc_byte = crc ^ {24'd0, data};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_byte = (crc_byte >> 1) ^ (crc_byte[0] ? 32'hEDB8_8320 : 32'd0);
        end
    endfunction

    initial begin : capture_frames
        integer port, index, offset, length, base;
        reg [31:0] crc;
        for (port = 0; port < 8; port = port + 1)
            for (index = 0; index < FRAMES_PER_PORT; index = index + 1) begin
                length = frame_length(port, index);
                base = (port * FRAMES_PER_PORT + index) * LONGEST_FRAME;
                crc = 32'hFFFF_FFFF;
                for (offset = 0; offset < length - 4; offset = offset + 1) begin
                    sent_bytes[base + offset] = offset < 6 ? 8'hFF : 8'h3C ^ (offset * 7) ^ (port << 5) ^ index;
                    crc = crc_byte(crc, sent_bytes[base + offset]);
                end
                crc = ~crc;
                for (offset = 0; offset < 4; offset = offset + 1)
                    sent_bytes[base + length - 4 + offset] = crc[8 * offset +: 8];
            end
    end

    // CAPTURE DRIVERS
    // The low nibble and RX_DV are taken at the rising edge, the high nibble and RX_DV xor RX_ER
    // at the falling edge
    reg capture_go = 1'b0;
    integer frames_sent = 0;

    genvar driver_port;
    generate
        for (driver_port = 0; driver_port < 8; driver_port = driver_port + 1) begin : capture_driver
            reg       ctl = 1'b0;
            reg [3:0] data = 4'd0;

            assign cap_rx_ctl[driver_port] = ctl;
            assign cap_rxd[4*driver_port +: 4] = data;

            initial begin : send
                integer index, offset, length, base;
                reg [7:0] value;
                if (TRAFFIC_PORTS[driver_port]) begin
                    wait (capture_go);
                    for (index = 0; index < FRAMES_PER_PORT; index = index + 1) begin
                        length = frame_length(driver_port, index);
                        base = (driver_port * FRAMES_PER_PORT + index) * LONGEST_FRAME;
                        for (offset = -8; offset < length; offset = offset + 1) begin
                            value = offset < -1 ? 8'h55 : offset == -1 ? 8'hD5 : sent_bytes[base + offset];
                            @(negedge rx_clocks[driver_port]);
                            #(RGMII_QUARTER_PS);
                            ctl = 1'b1;
                            data = value[3:0];
                            @(posedge rx_clocks[driver_port]);
                            #(RGMII_QUARTER_PS);
                            data = value[7:4];
                        end
                        @(negedge rx_clocks[driver_port]);
                        #(RGMII_QUARTER_PS);
                        ctl = 1'b0;
                        data = 4'd0;
                        frames_sent = frames_sent + 1;
                        repeat (12) @(negedge rx_clocks[driver_port]);
                    end
                end
            end
        end
    endgenerate

    // MANAGEMENT FRAMES
    localparam [47:0] BOARD_MAC = 48'h024D_4300_0001;
    localparam [31:0] BOARD_IP = 32'hC0A8_01C8;
    localparam [15:0] BOARD_PORT = 16'h4D43;
    localparam [47:0] HOST_MAC = 48'h0200_5E10_0042;
    localparam [31:0] HOST_IP = 32'hC0A8_0164;
    localparam [15:0] HOST_PORT = 16'hC000;

    reg [7:0]  payload [0:511];
    integer    payload_length;
    reg [7:0]  built [0:1535];
    integer    built_length;
    reg [7:0]  command_bytes [0:1535];
    integer    command_length;
    reg [7:0]  expected_bytes [0:1535];
    integer    expected_length;

    task automatic put_payload;
        input integer offset;
        input integer count;
        input [31:0] value;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                payload[offset + index] = value[8 * (count - 1 - index) +: 8];
        end
    endtask

    task automatic put_built;
        input integer offset;
        input integer count;
        input [47:0] value;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                built[offset + index] = value[8 * (count - 1 - index) +: 8];
        end
    endtask

    // Ethernet, IPv4 and UDP around the payload, with a UDP checksum of zero, padded to 60 bytes
    task automatic build_udp;
        input [47:0] destination_mac;
        input [47:0] source_mac;
        input [31:0] source_ip;
        input [31:0] destination_ip;
        input [15:0] source_port;
        input [15:0] destination_port;
        input [15:0] identification;
        integer index;
        reg [31:0] sum;
        reg [31:0] crc;
        begin
            put_built(0, 6, destination_mac);
            put_built(6, 6, source_mac);
            put_built(12, 2, 16'h0800);
            put_built(14, 2, 16'h4500);
            put_built(16, 2, 28 + payload_length);
            put_built(18, 2, identification);
            put_built(20, 2, 16'h0000);
            put_built(22, 2, 16'h4011);
            put_built(24, 2, 16'h0000);
            put_built(26, 4, source_ip);
            put_built(30, 4, destination_ip);
            sum = 0;
            for (index = 14; index < 34; index = index + 2)
                sum = sum + {built[index], built[index + 1]};
            sum = sum[15:0] + sum[31:16];
            sum = sum[15:0] + sum[31:16];
            put_built(24, 2, ~sum[15:0]);
            put_built(34, 2, source_port);
            put_built(36, 2, destination_port);
            put_built(38, 2, 8 + payload_length);
            put_built(40, 2, 16'h0000);
            for (index = 0; index < payload_length; index = index + 1)
                built[42 + index] = payload[index];
            built_length = 42 + payload_length;
            while (built_length < 60) begin
                built[built_length] = 8'h00;
                built_length = built_length + 1;
            end
            crc = 32'hFFFF_FFFF;
            for (index = 0; index < built_length; index = index + 1)
                crc = crc_byte(crc, built[index]);
            crc = ~crc;
            for (index = 0; index < 4; index = index + 1)
                built[built_length + index] = crc[8 * index +: 8];
            built_length = built_length + 4;
        end
    endtask

    // Command header, then the data words
    task automatic build_payload;
        input [7:0]  opcode;
        input [7:0]  count_or_status;
        input [31:0] sequence_number;
        input [31:0] address;
        input [31:0] argument;
        input integer words;
        begin
            put_payload(0, 2, 16'h4D43);
            put_payload(2, 1, opcode);
            put_payload(3, 1, count_or_status);
            put_payload(4, 4, sequence_number);
            put_payload(8, 4, address);
            put_payload(12, 4, argument);
            payload_length = 16 + 4 * words;
        end
    endtask

    // MANAGEMENT RECEIVE DRIVER
    task automatic send_command;
        integer offset;
        reg [7:0] value;
        begin
            for (offset = -8; offset < command_length; offset = offset + 1) begin
                value = offset < -1 ? 8'h55 : offset == -1 ? 8'hD5 : command_bytes[offset];
                @(negedge mgmt_rxc);
                #(RGMII_QUARTER_PS);
                mgmt_rx_ctl = 1'b1;
                mgmt_rxd = value[3:0];
                @(posedge mgmt_rxc);
                #(RGMII_QUARTER_PS);
                mgmt_rxd = value[7:4];
            end
            @(negedge mgmt_rxc);
            #(RGMII_QUARTER_PS);
            mgmt_rx_ctl = 1'b0;
            mgmt_rxd = 4'd0;
        end
    endtask

    // MANAGEMENT TRANSMIT DECODER
    // TXC is forwarded edge-aligned, so each edge's nibble is taken 1 ns after the edge
    reg [7:0] reply_bytes [0:2047];
    integer   reply_length = 0;
    integer   replies = 0;
    integer   reply_unknown = 0;
    integer   reply_samples = 0;
    reg       transmitting = 1'b0;
    reg [3:0] low_nibble;
    reg       low_enable;

    always @(posedge mgmt_txc) begin
        #(1000.0);
        low_nibble = mgmt_txd;
        low_enable = mgmt_tx_ctl;
        if (mgmt_tx_ctl === 1'b1 && !transmitting) begin
            transmitting = 1'b1;
            reply_length = 0;
        end else if (mgmt_tx_ctl !== 1'b1 && transmitting) begin
            transmitting = 1'b0;
            replies = replies + 1;
        end
    end

    always @(negedge mgmt_txc) begin
        #(1000.0);
        if (transmitting) begin
            reply_samples = reply_samples + 1;
            if (^{mgmt_txd, low_nibble, mgmt_tx_ctl, low_enable} === 1'bx || mgmt_tx_ctl !== low_enable) begin
                if (reply_unknown == 0)
                    first_miss[C_REPLY_KNOWN] = $realtime;
                reply_unknown = reply_unknown + 1;
            end
            if (reply_length < 2048)
                reply_bytes[reply_length] = {mgmt_txd, low_nibble};
            reply_length = reply_length + 1;
        end
    end

    // MDIO PHY
    // Answers a read of any register with MDIO_READ_DATA, changing MDIO 10 ns after its own rising
    // MDC edge as a PHY does
    localparam [15:0] MDIO_READ_DATA = 16'hA31C;
    localparam [4:0]  MDIO_PHY = 5'd3;
    localparam [4:0]  MDIO_REGISTER = 5'd2;

    reg        phy_drive = 1'b0;
    reg        phy_value = 1'b1;
    integer    mdio_ones = 0;
    integer    mdio_position = -1;
    reg [12:0] mdio_header;
    integer    mdio_reads = 0;
    integer    mdio_other = 0;

    assign phy_mdio = phy_drive ? phy_value : 1'bz;

    always @(posedge phy_mdc) begin
        if (mdio_position < 0) begin
            if (phy_mdio === 1'b1)
                mdio_ones = mdio_ones + 1;
            else if (phy_mdio === 1'b0 && mdio_ones >= 32)
                mdio_position = 32;
            else
                mdio_ones = 0;
        end else begin
            mdio_position = mdio_position + 1;
            if (mdio_position <= 45)
                mdio_header = {mdio_header[11:0], phy_mdio === 1'b1};
            if (mdio_position == 45) begin
                if (mdio_header == {1'b1, 2'b10, MDIO_PHY, MDIO_REGISTER})
                    mdio_reads = mdio_reads + 1;
                else
                    mdio_other = mdio_other + 1;
            end
            if (mdio_header[11:10] == 2'b10) begin
                #(10.0e3);
                if (mdio_position == 46) begin
                    phy_drive = 1'b1;
                    phy_value = 1'b0;
                end else if (mdio_position >= 47 && mdio_position <= 62) begin
                    phy_value = MDIO_READ_DATA[62 - mdio_position];
                end
            end
            if (mdio_position == 63) begin
                #(10.0e3);
                phy_drive = 1'b0;
                mdio_position = -1;
                mdio_ones = 0;
            end
        end
    end

    // LINK DECODER
    // Each bank is cut into words on its own frame pair, and the two banks are joined word by
    // word. Lanes 0 to 5 and frame pair 1 are bank 7, the rest bank 6.
    localparam [15:0] BANK7_LANES = 16'h003F;
    localparam [63:0] IDLE_WORD = 64'hBC1D_BC1D_BC1D_BC1D;

    reg        bank_hunting [0:1];
    reg        bank_last_frame [0:1];
    integer    bank_bit [0:1];
    reg [63:0] bank_word [0:1];
    reg [3:0]  bank_frame_pattern [0:1];
    reg [3:0]  bank_clock_pattern [0:1];
    reg [63:0] bank_ready [0:1][0:3];
    reg        bank_restart [0:1][0:3];
    integer    bank_count [0:1];
    integer    link_faults = 0;
    integer    link_words = 0;
    integer    restart_words = 0;
    real       last_link_sample = 0.0;

    initial begin : decoder_start
        integer bank;
        for (bank = 0; bank < 2; bank = bank + 1) begin
            bank_hunting[bank] = 1'b1;
            bank_last_frame[bank] = 1'b0;
            bank_bit[bank] = 0;
            bank_count[bank] = 0;
        end
    end

    task automatic link_fault;
        input [8*64-1:0] text;
        begin
            if (link_faults == 0)
                first_miss[C_LINK_WORDS] = $realtime;
            if (link_faults < 5)
                $display("  link decoder: %0s at %0.3f us", text, $realtime / 1.0e6);
            link_faults = link_faults + 1;
        end
    endtask

    task automatic sample_bank;
        input integer bank;
        input frame;
        input clock;
        input [15:0] lanes;
        begin
            if (bank_hunting[bank]) begin
                if (frame === 1'b1 && bank_last_frame[bank] === 1'b0) begin
                    bank_hunting[bank] = 1'b0;
                    bank_bit[bank] = 0;
                end
            end
            bank_last_frame[bank] = frame;
            if (!bank_hunting[bank]) begin
                if (bank_bit[bank] == 0) begin
                    bank_word[bank] = 64'd0;
                    bank_frame_pattern[bank] = 4'd0;
                    bank_clock_pattern[bank] = 4'd0;
                end
                bank_word[bank][16 * bank_bit[bank] +: 16] = lanes;
                bank_frame_pattern[bank] = {bank_frame_pattern[bank][2:0], frame};
                bank_clock_pattern[bank] = {bank_clock_pattern[bank][2:0], clock};
                bank_bit[bank] = bank_bit[bank] + 1;
                if (bank_bit[bank] == 4) begin
                    bank_bit[bank] = 0;
                    if (bank == 0 && bank_clock_pattern[bank] !== 4'hA)
                        link_fault("clock pair not 1010 in a word");
                    if (bank_frame_pattern[bank] === 4'hC || bank_frame_pattern[bank] === 4'hA) begin
                        if (bank_count[bank] < 4) begin
                            bank_ready[bank][bank_count[bank]] = bank_word[bank];
                            bank_restart[bank][bank_count[bank]] = bank_frame_pattern[bank] == 4'hA;
                            bank_count[bank] = bank_count[bank] + 1;
                        end else
                            link_fault("one bank runs ahead of the other");
                    end else begin
                        link_fault("frame pair lost word alignment");
                        bank_hunting[bank] = 1'b1;
                    end
                end
            end
        end
    endtask

    // Record parser
    integer records [0:7];
    integer records_total = 0;
    integer record_faults = 0;
    integer record_port;
    integer record_index;
    integer record_length;
    integer record_left = 0;
    integer record_offset;
    integer in_restart = 0;

    initial begin : record_start
        integer port;
        for (port = 0; port < 8; port = port + 1)
            records[port] = 0;
    end

    task automatic record_fault;
        input [8*64-1:0] text;
        begin
            if (record_faults == 0)
                first_miss[C_RECORD_BYTES] = $realtime;
            if (record_faults < 5)
                $display("  record %0d of port %0d: %0s at %0.3f us", record_index, record_port, text,
                         $realtime / 1.0e6);
            record_faults = record_faults + 1;
        end
    endtask

    task automatic link_word;
        input [63:0] word;
        input restart;
        integer byte_index, offset, base;
        begin
            link_words = link_words + 1;
            if (restart) begin
                restart_words = restart_words + 1;
                in_restart = 1;
                record_left = 0;
            end else if (record_left > 0) begin
                // stamp word first, then eight frame bytes a word
                if (record_offset >= 0)
                    for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin
                        offset = record_offset + byte_index;
                        base = (record_port * FRAMES_PER_PORT + record_index) * LONGEST_FRAME;
                        if (offset < record_length) begin
                            if (word[8 * byte_index +: 8] !== sent_bytes[base + offset])
                                record_fault("byte differs from the frame sent");
                        end else if (word[8 * byte_index +: 8] !== 8'h00)
                            record_fault("padding not zero");
                    end
                else if (^word === 1'bx)
                    record_fault("stamp unknown");
                record_offset = record_offset + 8;
                record_left = record_left - 1;
                if (record_left == 0)
                    records[record_port] = records[record_port] + 1;
            end else if (word !== IDLE_WORD) begin
                in_restart = 0;
                record_port = word[18:16];
                record_index = records[record_port];
                record_length = word[45:32];
                records_total = records_total + 1;
                if (word[15:0] !== 16'hC35A)
                    record_fault("word is neither idle nor a record header");
                else if (!TRAFFIC_PORTS[record_port] || record_index >= FRAMES_PER_PORT)
                    record_fault("record from a port that sent no such frame");
                else if (record_length != frame_length(record_port, record_index) ||
                         word[31:21] != 2 + (record_length + 7) / 8)
                    record_fault("frame or record length differs");
                else begin
                    record_left = word[31:21] - 1;
                    record_offset = -8;
                end
            end
        end
    endtask

    task automatic pair_banks;
        integer index;
        begin
            while (bank_count[0] > 0 && bank_count[1] > 0) begin
                if (bank_restart[0][0] !== bank_restart[1][0])
                    link_fault("banks 6 and 7 disagree on the frame pattern");
                link_word(bank_ready[0][0] | bank_ready[1][0], bank_restart[0][0]);
                for (index = 0; index < 3; index = index + 1) begin
                    bank_ready[0][index] = bank_ready[0][index + 1];
                    bank_restart[0][index] = bank_restart[0][index + 1];
                    bank_ready[1][index] = bank_ready[1][index + 1];
                    bank_restart[1][index] = bank_restart[1][index + 1];
                end
                bank_count[0] = bank_count[0] - 1;
                bank_count[1] = bank_count[1] - 1;
            end
            if (bank_count[0] + bank_count[1] > 2)
                link_fault("one bank delivers words and the other does not");
        end
    endtask

    // Sampled 0.7 ns after each edge of the forwarded clock, inside the 1.667 ns bit
    always @(posedge link_clk or negedge link_clk)
        if (link_pins) begin
            #(700.0);
            // A pause of the forwarded clock drops word alignment
            if ($realtime - last_link_sample > 3000.0) begin
                bank_hunting[0] = 1'b1;
                bank_hunting[1] = 1'b1;
                bank_count[0] = 0;
                bank_count[1] = 0;
            end
            last_link_sample = $realtime;
            sample_bank(0, link_frame[0], link_clk, link_data & ~BANK7_LANES);
            sample_bank(1, link_frame[1], link_clk, link_data & BANK7_LANES);
            pair_banks;
        end

    // COMMAND EXCHANGE
    // One command frame, then its reply compared byte for byte with the one built here. The
    // IPv4 identification of the replies counts from zero after the reference reset.
    localparam integer REPLY_DATA_OFFSET = 8 + 42 + 16;   // preamble, headers, command header

    integer sequence_number = 0;
    integer reply_identification = 0;
    reg [7:0] reply_data_bytes [0:511];

    // Outcome -2 for no reply, -1 for a reply equal to the one built, otherwise the first byte
    // that differs. A check that is not counted prints nothing, so a poll can judge its own reply.
    task automatic exchange_bytes;
        input integer index;
        input [7:0]   opcode;
        input [7:0]   count;
        input [31:0]  address;
        input [31:0]  argument;
        input integer command_words;
        input [31:0]  command_data;
        input [7:0]   status;
        input [31:0]  result;
        input integer data_length;             // reply data bytes, from reply_data_bytes
        input         counted;
        output integer outcome;
        integer replies_before, offset, difference;
        real deadline;
        begin
            sequence_number = sequence_number + 1;
            build_payload(opcode, count, sequence_number, address, argument, command_words);
            if (command_words > 0)
                put_payload(16, 4, command_data);
            build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, sequence_number);
            for (offset = 0; offset < built_length; offset = offset + 1)
                command_bytes[offset] = built[offset];
            command_length = built_length;

            build_payload(opcode | 8'h80, status, sequence_number, address, result, 0);
            for (offset = 0; offset < data_length; offset = offset + 1)
                payload[16 + offset] = reply_data_bytes[offset];
            payload_length = 16 + data_length;
            build_udp(HOST_MAC, BOARD_MAC, BOARD_IP, HOST_IP, BOARD_PORT, HOST_PORT, reply_identification);
            reply_identification = reply_identification + 1;
            for (offset = 0; offset < 8; offset = offset + 1)
                expected_bytes[offset] = offset < 7 ? 8'h55 : 8'hD5;
            for (offset = 0; offset < built_length; offset = offset + 1)
                expected_bytes[8 + offset] = built[offset];
            expected_length = 8 + built_length;

            replies_before = replies;
            send_command;
            deadline = $realtime + REPLY_WAIT_PS;
            while (replies == replies_before && $realtime < deadline)
                #(100.0e3);

            difference = -1;
            if (replies == replies_before) begin
                if (counted)
                    $display("  %0s: no reply in %0.1f us", check_name[index], REPLY_WAIT_PS / 1.0e6);
                outcome = -2;
            end else begin
                for (offset = 0; offset < expected_length && difference < 0; offset = offset + 1)
                    if (offset >= reply_length || reply_bytes[offset] !== expected_bytes[offset])
                        difference = offset;
                if (difference < 0 && reply_length != expected_length)
                    difference = expected_length;
                if (counted && difference >= 0)
                    $display("  %0s: %0d-byte reply differs at byte %0d, %h seen, %h expected", check_name[index],
                             reply_length, difference,
                             difference < reply_length ? reply_bytes[difference] : 8'hxx,
                             difference < expected_length ? expected_bytes[difference] : 8'hxx);
                else if (counted)
                    $display("  %0s: %0d-byte reply at %0.3f us", check_name[index], reply_length,
                             $realtime / 1.0e6);
                outcome = difference;
            end
            if (counted)
                note(index, outcome != -1, 1, {63'd0, outcome == -2});
        end
    endtask

    // Register commands, with up to four reply words
    task automatic exchange;
        input integer index;
        input [7:0]   opcode;
        input [7:0]   count;
        input [31:0]  address;
        input [31:0]  argument;
        input integer command_words;
        input [31:0]  command_data;
        input [31:0]  result;
        input integer reply_words;
        input [127:0] reply_data;              // first word in the top bits
        integer offset, outcome;
        begin
            for (offset = 0; offset < 4 * reply_words; offset = offset + 1)
                reply_data_bytes[offset] = reply_data[8 * (4 * reply_words - 1 - offset) +: 8];
            exchange_bytes(index, opcode, count, address, argument, command_words, command_data, 8'd0,
                           result, 4 * reply_words, 1'b1, outcome);
        end
    endtask

    // HISTOGRAMS
    // The bins that the frames sent must give, from the layouts of the specification. A
    // frame's interval is taken from the driver's spacing of L + 21 receive cycles of 8 ns.
    localparam integer CELL_BASE = 32'h1000;
    localparam integer HIST_BASE = 32'h5000;
    localparam integer STAMP_BOUND_NS = 16;
    localparam integer FREEZE_POLLS = 8;

    reg [34:0] predicted_bins [0:15][0:255];
    reg        unsure [0:15][0:255];          // a bin that an interval near its edge may reach

    function integer length_bin;
        input integer length;
        begin
            if (length <= 64)
                length_bin = 0;
            else if (length <= 127)
                length_bin = 1 + (length - 65) / 8;
            else if (length <= 1023)
                length_bin = 9 + (length - 128) / 16;
            else if (length <= 1518)
                length_bin = 65 + (length - 1024) / 16;
            else
                length_bin = 96 + (length - 1519) / 64;
        end
    endfunction

    function integer interval_bin;
        input integer interval;
        integer top;
        begin
            if (interval < 512)
                interval_bin = 0;
            else if (interval >= 32'h4000_0000)
                interval_bin = 169;
            else begin
                top = 9;
                while (interval >> (top + 1) != 0)
                    top = top + 1;
                interval_bin = 1 + 8 * (top - 9) + ((interval >> (top - 3)) & 7);
            end
        end
    endfunction

    initial begin : histogram_prediction
        integer histogram, bin, port, index, interval, lowest, highest;
        for (histogram = 0; histogram < 16; histogram = histogram + 1) begin
            for (bin = 0; bin < 256; bin = bin + 1) begin
                predicted_bins[histogram][bin] = 35'd0;
                unsure[histogram][bin] = 1'b0;
            end
        end
        for (port = 0; port < 8; port = port + 1)
            if (TRAFFIC_PORTS[port])
                for (index = 0; index < FRAMES_PER_PORT; index = index + 1) begin
                    bin = length_bin(frame_length(port, index));
                    predicted_bins[2 * port][bin] = predicted_bins[2 * port][bin] + 35'd1;
                    if (index > 0) begin
                        interval = 8 * (frame_length(port, index - 1) + 21);
                        bin = interval_bin(interval);
                        predicted_bins[2 * port + 1][bin] = predicted_bins[2 * port + 1][bin] + 35'd1;
                        // Each stamp may be off by the stamp bound, so an interval within twice
                        // that of a bin edge can land in either bin, and neither can be read
                        lowest = interval_bin(interval - 2 * STAMP_BOUND_NS);
                        highest = interval_bin(interval + 2 * STAMP_BOUND_NS);
                        if (lowest != highest)
                            for (bin = lowest; bin <= highest; bin = bin + 1)
                                unsure[2 * port + 1][bin] = 1'b1;
                    end
                end
    end

    task automatic read_histogram;
        input integer index;
        input [3:0]   histogram;
        input integer first_bin;
        input integer count;
        integer bin, outcome, filled, offset;
        reg [39:0] seen;
        reg near_edge;
        begin
            filled = 0;
            near_edge = 1'b0;
            for (bin = first_bin; bin < first_bin + count; bin = bin + 1) begin
                reply_data_bytes[5 * (bin - first_bin)] = {5'd0, predicted_bins[histogram][bin][34:32]};
                reply_data_bytes[5 * (bin - first_bin) + 1] = predicted_bins[histogram][bin][31:24];
                reply_data_bytes[5 * (bin - first_bin) + 2] = predicted_bins[histogram][bin][23:16];
                reply_data_bytes[5 * (bin - first_bin) + 3] = predicted_bins[histogram][bin][15:8];
                reply_data_bytes[5 * (bin - first_bin) + 4] = predicted_bins[histogram][bin][7:0];
                if (predicted_bins[histogram][bin] != 35'd0)
                    filled = filled + 1;
                near_edge = near_edge | unsure[histogram][bin];
            end
            $display("  %0s: %0d bins expected nonzero", check_name[index], filled);
            if (near_edge)
                $display("  %0s: an interval lies within the stamp bound of a bin edge", check_name[index]);
            exchange_bytes(index, 8'h03, count[7:0], {28'd0, histogram}, first_bin, 0, 32'd0, 8'd0,
                           count, 5 * count, 1'b1, outcome);
            note(index, near_edge, 1, {63'd0, near_edge});
            // Bins that differ
            if (outcome >= 0)
                for (bin = 0; bin < count; bin = bin + 1) begin
                    seen = 40'd0;
                    for (offset = 0; offset < 5; offset = offset + 1)
                        seen = {seen[31:0], reply_bytes[REPLY_DATA_OFFSET + 5 * bin + offset]};
                    if (seen !== {5'd0, predicted_bins[histogram][first_bin + bin]})
                        $display("    bin %0d: %h seen, %h expected", first_bin + bin, seen,
                                 {5'd0, predicted_bins[histogram][first_bin + bin]});
                end
        end
    endtask

    // A freeze, then COUNTER_CONTROL is read until [8] is clear. A busy reply must equal the
    // one built with [8] set, and any other reply ends the wait as a miss.
    task automatic freeze_histograms;
        integer polls, outcome, offset;
        reg done, busy;
        begin
            exchange(C_FREEZE_WRITE, 8'h02, 8'd1, CELL_BASE + 32'h024, 32'd0, 1, 32'h0000_0001, 32'd1,
                     0, 128'd0);
            polls = 0;
            done = 1'b0;
            busy = 1'b1;
            while (!done && busy && polls < FREEZE_POLLS) begin
                for (offset = 0; offset < 4; offset = offset + 1)
                    reply_data_bytes[offset] = 8'h00;
                exchange_bytes(C_FREEZE_DONE, 8'h01, 8'd1, CELL_BASE + 32'h024, 32'd0, 0, 32'd0, 8'd0,
                               32'd1, 4, 1'b0, outcome);
                polls = polls + 1;
                done = outcome == -1;
                busy = outcome == REPLY_DATA_OFFSET + 2 && reply_bytes[REPLY_DATA_OFFSET + 2] === 8'h01 &&
                       reply_bytes[REPLY_DATA_OFFSET + 3] === 8'h00 && reply_length == expected_length;
                if (busy)
                    #(500.0e3);
            end
            if (done)
                $display("  %0s: [8] clear at %0.3f us, read %0d times", check_name[C_FREEZE_DONE],
                         $realtime / 1.0e6, polls);
            else
                $display("  %0s: %0d replies, last differs at byte %0d, [8] %0s", check_name[C_FREEZE_DONE],
                         polls, outcome, busy ? "still set" : "not read");
            note(C_FREEZE_DONE, !done, 32, polls);
        end
    endtask

    // Flash bytes that FLASH_READ returns
    localparam [23:0] FLASH_READ_ADDRESS = 24'h12_3450;
    localparam [127:0] FLASH_READ_DATA = 128'h6E0F_93D1_2A7C_B845_5C01_E7A9_3F62_D80B;

    initial begin : flash_contents
        integer offset;
        #(1.0);
        for (offset = 0; offset < 16; offset = offset + 1)
            u_flash.memory[FLASH_READ_ADDRESS + offset] = FLASH_READ_DATA[8 * (15 - offset) +: 8];
    end

    // STIMULUS
    real release_time;
    real window_start;
    reg [15:0] credit_before;

    initial begin
        // The reset is asserted as an edge after power-up, because a level set at time zero can
        // come before the asynchronous reset processes wait for it.
        #(1.0e3);
        board_rst_n = 1'b0;
        $display("board reset asserted at %0.3f us", $realtime / 1.0e6);
        #(RESET_HOLD_PS - 1.0e3);
        note(C_RESET_HELD,
             {dut.ref_rst, dut.cell_rst, dut.link_rst, dut.mgmt_rx_rst, rx_reset} !== 12'hFFF, 12,
             {52'd0, dut.ref_rst, dut.cell_rst, dut.link_rst, dut.mgmt_rx_rst, rx_reset});
        board_rst_n = 1'b1;
        release_time = $realtime;

        // PLL lock comes inside the reset hold, and is waited for otherwise
        wait (link_lock === 1'b1 && cell_lock === 1'b1);
        window_start = $realtime;
        window = 1'b1;
        $display("window from %0.3f us to %0.3f us", window_start / 1.0e6,
                 (window_start + WINDOW_PS) / 1.0e6);
        #(SETTLE_PS);
        settled = 1'b1;
        fork
            begin
                #(LINK_SETTLE_PS - SETTLE_PS);
                link_settled = 1'b1;
            end
        join_none

        // Traffic runs on its own, so a command without a reply cannot hold the window open
        fork
            begin
                #(CREDIT_START_PS - SETTLE_PS);
                repeat (100) begin
                    #(60.0e3);
                    link_credit = ~link_credit;
                end
            end
            begin
                #(CAPTURE_START_PS - SETTLE_PS);
                capture_go = 1'b1;
            end
            begin
                #(COMMAND_START_PS - SETTLE_PS);
                exchange(C_REPLY_ID, 8'h01, 8'd1, 32'h0000_0000, 32'd0, 0, 32'd0, 32'd1, 1,
                         {96'd0, 32'h4D43_0001});
                exchange(C_REPLY_SCRATCH_WRITE, 8'h02, 8'd1, 32'h0000_0004, 32'd0, 1, 32'hA5C3_0F5A, 32'd1,
                         0, 128'd0);
                exchange(C_REPLY_SCRATCH_READ, 8'h01, 8'd1, 32'h0000_0004, 32'd0, 0, 32'd0, 32'd1, 1,
                         {96'd0, 32'hA5C3_0F5A});
                exchange(C_REPLY_MDIO_WRITE, 8'h02, 8'd1, 32'h0000_3014, 32'd0, 1,
                         {5'd0, 1'b0, MDIO_PHY, MDIO_REGISTER, 16'd0}, 32'd1, 0, 128'd0);
                exchange(C_REPLY_FLASH_READ, 8'h11, 8'd4, {8'd0, FLASH_READ_ADDRESS}, 32'd0, 0, 32'd0, 32'd4,
                         4, FLASH_READ_DATA);

                // Histograms after the last capture frame has been counted
                while (frames_sent < 4 * FRAMES_PER_PORT && $realtime < window_start + HIST_WAIT_PS)
                    #(100.0e3);
                #(1.0e6);
                freeze_histograms;
                exchange(C_HIST_REGISTERS, 8'h01, 8'd4, HIST_BASE + 32'h004, 32'd0, 0, 32'd0, 32'd4, 4,
                         {32'd0, 32'd0, 32'd0, 32'h4849_0001});
                read_histogram(C_HIST_PORT0_LENGTH, 4'd0, 0, 12);
                read_histogram(C_HIST_PORT2_INTERVAL, 4'd5, 7, 5);

                while (mdio_reads + mdio_other == 0 && $realtime < window_start + MDIO_WAIT_PS)
                    #(100.0e3);
                while (mdio_position >= 0 && $realtime < window_start + MDIO_WAIT_PS)
                    #(100.0e3);
                #(1.0e6);
                exchange(C_REPLY_MDIO_READ, 8'h01, 8'd1, 32'h0000_3018, 32'd0, 0, 32'd0, 32'd1, 1,
                         {96'd0, 16'd0, MDIO_READ_DATA});
            end
        join_none

        // One PPS edge and a few credit toggles inside the window
        fork
            begin
                #(WINDOW_PS / 2.0);
                pps_in = 1'b1;
                #(1.0e6);
                pps_in = 1'b0;
            end
            begin
                #(WINDOW_PS * 0.75);
                credit_before = dut.u_link.credit;
                repeat (8) begin
                    #(500.0e3);
                    link_credit = ~link_credit;
                end
            end
        join

        /* verilator lint_off ZERODLY */
        #(window_start + WINDOW_PS - $realtime);
        /* verilator lint_on ZERODLY */
        window = 1'b0;
        settled = 1'b0;
        link_settled = 1'b0;

        // READINESS
        note(C_CELL_READY, dut.cell_ready !== 1'b1, 1, {63'd0, dut.cell_ready});
        note(C_LINK_READY, dut.link_ready !== 1'b1, 1, {63'd0, dut.link_ready});
        note(C_CREDIT_SEEN, dut.u_link.credit === credit_before, 32,
             {32'd0, credit_before, dut.u_link.credit});

        // TRAFFIC
        samples[C_REPLY_KNOWN] = reply_samples;
        misses[C_REPLY_KNOWN] = reply_unknown;
        note(C_MDIO_FRAME, mdio_reads != 1 || mdio_other != 0, 32, {mdio_reads[15:0], mdio_other[15:0]});
        samples[C_RECORD_BYTES] = records_total;
        misses[C_RECORD_BYTES] = record_faults;
        samples[C_LINK_WORDS] = link_words;
        misses[C_LINK_WORDS] = link_faults;
        for (n = 0; n < 8; n = n + 1)
            note(C_RECORDS, records[n] != (TRAFFIC_PORTS[n] ? FRAMES_PER_PORT : 0), 32, records[n]);
        $display("capture frames sent %0d, records %0d (%0d %0d %0d %0d %0d %0d %0d %0d), link words %0d, restart words %0d",
                 frames_sent, records_total, records[0], records[1], records[2], records[3], records[4],
                 records[5], records[6], records[7], link_words, restart_words);
        $display("management replies %0d, MDIO read frames %0d, other frames %0d", replies, mdio_reads,
                 mdio_other);

        // SUMMARY
        finish_run;
    end

    // A run that stops short, for a PLL that never locks for example, is a failure
    initial begin
        #(RESET_HOLD_PS + 2.0 * WINDOW_PS);
        $display("FAIL run stopped at %0.3f us, window never closed", $realtime / 1.0e6);
        $display("0 passed, %0d failed", CHECKS);
        $finish;
    end

    task finish_run;
        integer passed;
        integer failed;
        begin
            passed = 0;
            failed = 0;
            for (n = 0; n < CHECKS; n = n + 1)
                if (samples[n] >= least[n] && misses[n] == 0) begin
                    $display("PASS %0s: %0d samples", check_name[n], samples[n]);
                    passed = passed + 1;
                end else if (samples[n] < least[n]) begin
                    $display("FAIL %0s: %0d samples, %0d or more expected", check_name[n],
                             samples[n], least[n]);
                    failed = failed + 1;
                end else begin
                    $display("FAIL %0s: %0d of %0d samples missed, first at %0.3f us",
                             check_name[n], misses[n], samples[n], first_miss[n] / 1.0e6);
                    failed = failed + 1;
                end
            $display("simulated %0.3f us, board reset released at %0.3f us", $realtime / 1.0e6,
                     release_time / 1.0e6);
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end
    endtask

endmodule

`default_nettype wire
