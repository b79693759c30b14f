// Run-time control of the nine receive delays, one DELAYF tap at a time.
`default_nettype none

module rx_delay_ctrl #(
    parameter [71:0] DEFAULT_TAPS = {9{8'd39}}  // DEL_VALUE of each port, port 8 in the top byte
) (
    input  wire        ref_clk,
    input  wire        ref_rst,

    input  wire        lb_req,
    input  wire        lb_we,
    input  wire [11:0] lb_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] lb_wdata,            // [6:0] used
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] lb_rdata,

    output reg  [8:0]  delay_loadn,
    output reg  [8:0]  delay_move,
    output reg  [8:0]  delay_direction,
    input  wire [8:0]  delay_cflag
);

    localparam [3:0] CYCLE_MOVE_END = 4'd4;
    localparam [3:0] CYCLE_END = 4'd15;

    // STEP FRAME
    // LOADN stays low for the reset and the whole first frame, and the first step can start in
    // the third frame, so a load is never cut short by a MOVE.
    reg [3:0] frame_cycle;
    reg       loaded;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            frame_cycle <= 4'd0;
            loaded <= 1'b0;
        end else begin
            frame_cycle <= frame_cycle + 4'd1;
            if (frame_cycle == CYCLE_END)
                loaded <= 1'b1;
        end

    // LIMIT FLAG SYNCHRONIZER
    wire [8:0] cflag_sync;

    sync_bits #(.WIDTH(9)) cflag_synchronizer (
        .clk(ref_clk), .rst(ref_rst), .d(delay_cflag), .q(cflag_sync)
    );

    // BUS STAGE
    // The local bus is taken into registers beside the unit, so a write acts a cycle
    // after lb_req and a read answers a cycle after that. The address is decoded into
    // these registers too, which keeps the range compare off the paths into the targets.
    // RX_DELAY of port n sits at 16'h040 + 4 n, the management port at 16'h060.
    reg [8:0]  bus_write_port;
    reg        bus_read_mapped;
    reg [3:0]  port_select;
    reg [6:0]  bus_wdata;

    wire       lb_mapped = lb_addr >= 12'h040 && lb_addr <= 12'h060 && lb_addr[1:0] == 2'd0;

    integer decode_port;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            bus_write_port <= 9'd0;
            bus_read_mapped <= 1'b0;
            port_select <= 4'd0;
            bus_wdata <= 7'd0;
        end else begin
            for (decode_port = 0; decode_port < 9; decode_port = decode_port + 1)
                bus_write_port[decode_port] <= lb_req && lb_we && lb_mapped &&
                                               lb_addr[5:2] == decode_port[3:0];
            bus_read_mapped <= lb_mapped;
            port_select <= lb_addr[5:2];
            bus_wdata <= lb_wdata[6:0];
        end

    // PORTS
    reg [6:0] target [0:8];
    reg [6:0] tap [0:8];
    reg [8:0] stepping;
    reg [8:0] limit;

    integer port;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            for (port = 0; port < 9; port = port + 1) begin
                target[port] <= DEFAULT_TAPS[8 * port +: 7];
                tap[port] <= DEFAULT_TAPS[8 * port +: 7];
            end
            stepping <= 9'd0;
            limit <= 9'd0;
            delay_loadn <= 9'd0;
            delay_move <= 9'd0;
            delay_direction <= 9'd0;
        end else begin
            if (frame_cycle == CYCLE_END)
                delay_loadn <= 9'h1FF;

            for (port = 0; port < 9; port = port + 1) begin
                if (bus_write_port[port])
                    target[port] <= bus_wdata;

                // Each step is decided at the end of the frame before it, so DIRECTION is in place
                // a cycle ahead of MOVE.
                if (frame_cycle == CYCLE_END) begin
                    if (stepping[port])
                        limit[port] <= cflag_sync[port];
                    stepping[port] <= loaded && tap[port] != target[port];
                    if (loaded && tap[port] != target[port])
                        delay_direction[port] <= target[port] < tap[port];
                end

                if (frame_cycle == CYCLE_MOVE_END && stepping[port])
                    tap[port] <= delay_direction[port] ? tap[port] - 7'd1 : tap[port] + 7'd1;

                delay_move[port] <= stepping[port] && frame_cycle < CYCLE_MOVE_END;
            end
        end

    // READ
    // Each port's word is kept in a register of its own, so the read is a select of registers
    // from the staged address. A read answers two cycles after lb_req with the state of the
    // lb_req cycle.
    reg [17:0] port_word [0:8];

    integer word_port;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst)
            for (word_port = 0; word_port < 9; word_port = word_port + 1)
                port_word[word_port] <= 18'd0;
        else
            for (word_port = 0; word_port < 9; word_port = word_port + 1)
                port_word[word_port] <= {limit[word_port],
                                         stepping[word_port] || tap[word_port] != target[word_port],
                                         1'b0, tap[word_port], 1'b0, target[word_port]};

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst)
            lb_rdata <= 32'd0;
        else if (!bus_read_mapped || port_select > 4'd8)
            lb_rdata <= 32'd0;
        else
            lb_rdata <= {14'd0, port_word[port_select]};

endmodule

`default_nettype wire
