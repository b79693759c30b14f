// Management registers of target 3: settings, PHY control, MDIO and the port counters.
`default_nettype none

module mgmt_regs (
    input  wire        ref_clk,
    input  wire        ref_rst,

    input  wire        lb_req,
    input  wire        lb_we,
    input  wire [11:0] lb_addr,
    input  wire [31:0] lb_wdata,
    output reg  [31:0] lb_rdata,

    // COUNTER EVENTS
    input  wire [10:0] net_event,           // counters 0 to 9, and TX_FRAMES in bit 10
    input  wire        count_executed,
    input  wire        count_replayed,
    input  wire        count_rejected,
    input  wire        count_dropped,

    // SETTINGS
    output reg  [47:0] mac_address,
    output reg  [31:0] ip_address,
    output reg  [15:0] udp_port,
    output reg         phy_reset,

    // MDIO
    output wire        mdio_start,
    output wire        mdio_write,
    output wire [4:0]  mdio_phy,
    output wire [4:0]  mdio_register,
    output wire [15:0] mdio_wdata,
    input  wire        mdio_busy,
    input  wire [15:0] mdio_rdata
);

    localparam [11:0] ADDR_MAC_HIGH     = 12'h000;
    localparam [11:0] ADDR_MAC_LOW      = 12'h004;
    localparam [11:0] ADDR_IP           = 12'h008;
    localparam [11:0] ADDR_UDP_PORT     = 12'h00C;
    localparam [11:0] ADDR_PHY_CONTROL  = 12'h010;
    localparam [11:0] ADDR_MDIO_COMMAND = 12'h014;
    localparam [11:0] ADDR_MDIO_STATUS  = 12'h018;

    localparam integer COUNTERS = 15;
    localparam integer SETTINGS = 6;

    // BUS STAGE
    // The local bus is taken into registers beside the unit and decoded from them, so a write acts
    // a cycle after lb_req and a read answers a cycle after that.
    reg        bus_req;
    reg        bus_we;
    reg [11:0] bus_addr;
    reg [31:0] bus_wdata;
    reg        bus_read;
    reg [COUNTERS-1:0] bus_counter;     // one-hot counter of a read
    reg [SETTINGS-1:0] bus_setting;     // one-hot setting or MDIO status of a read
    reg        bus_mdio_start;

    // Every read source and the MDIO command are decoded into the stage, so a read is an AND-OR
    // of registered selects and the MDIO start reaches the master from one register.
    integer select;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            bus_req <= 1'b0;
            bus_we <= 1'b0;
            bus_addr <= 12'd0;
            bus_wdata <= 32'd0;
            bus_read <= 1'b0;
            bus_counter <= {COUNTERS{1'b0}};
            bus_setting <= {SETTINGS{1'b0}};
            bus_mdio_start <= 1'b0;
        end else begin
            bus_req <= lb_req;
            bus_we <= lb_we;
            bus_addr <= lb_addr;
            bus_wdata <= lb_wdata;
            bus_read <= lb_req && !lb_we;
            bus_mdio_start <= lb_req && lb_we && lb_addr == ADDR_MDIO_COMMAND;
            for (select = 0; select < COUNTERS; select = select + 1)
                bus_counter[select] <= lb_req && !lb_we && lb_addr[11:6] == 6'h01
                                       && lb_addr[5:2] == select[3:0];
            bus_setting[0] <= lb_req && !lb_we && lb_addr == ADDR_MAC_HIGH;
            bus_setting[1] <= lb_req && !lb_we && lb_addr == ADDR_MAC_LOW;
            bus_setting[2] <= lb_req && !lb_we && lb_addr == ADDR_IP;
            bus_setting[3] <= lb_req && !lb_we && lb_addr == ADDR_UDP_PORT;
            bus_setting[4] <= lb_req && !lb_we && lb_addr == ADDR_PHY_CONTROL;
            bus_setting[5] <= lb_req && !lb_we && lb_addr == ADDR_MDIO_STATUS;
        end

    wire write = bus_req && bus_we;

    // SETTINGS
    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            mac_address <= 48'h024D_4300_0001;
            ip_address <= 32'hC0A8_01C8;
            udp_port <= 16'h4D43;
            phy_reset <= 1'b0;
        end else if (write)
            case (bus_addr)
                ADDR_MAC_HIGH:    mac_address[47:32] <= bus_wdata[15:0];
                ADDR_MAC_LOW:     mac_address[31:0] <= bus_wdata;
                ADDR_IP:          ip_address <= bus_wdata;
                ADDR_UDP_PORT:    udp_port <= bus_wdata[15:0];
                ADDR_PHY_CONTROL: phy_reset <= bus_wdata[0];
                default: ;
            endcase

    // MDIO
    // The master ignores a start while it is busy.
    assign mdio_start = bus_mdio_start;
    assign mdio_write = bus_wdata[26];
    assign mdio_phy = bus_wdata[25:21];
    assign mdio_register = bus_wdata[20:16];
    assign mdio_wdata = bus_wdata[15:0];

    // COUNTERS
    wire [COUNTERS-1:0] events = {net_event[10], count_dropped, count_rejected, count_replayed,
                                  count_executed, net_event[9:0]};
    wire [32*COUNTERS-1:0] counts;

    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : counter
            reg [31:0] value;

            always @(posedge ref_clk or posedge ref_rst)
                if (ref_rst)
                    value <= 32'd0;
                else if (events[index])
                    value <= value + 32'd1;

            assign counts[32*index +: 32] = value;
        end
    endgenerate

    // READ
    // An unmapped offset selects nothing and reads zero.
    wire [32*SETTINGS-1:0] settings = {{mdio_busy, 15'd0, mdio_rdata}, {31'd0, phy_reset},
                                       {16'd0, udp_port}, ip_address, mac_address[31:0],
                                       {16'd0, mac_address[47:32]}};
    reg [31:0] read_word;
    integer    word;

    always @(*) begin
        read_word = 32'd0;
        for (word = 0; word < COUNTERS; word = word + 1)
            read_word = read_word | (bus_counter[word] ? counts[32*word +: 32] : 32'd0);
        for (word = 0; word < SETTINGS; word = word + 1)
            read_word = read_word | (bus_setting[word] ? settings[32*word +: 32] : 32'd0);
    end

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst)
            lb_rdata <= 32'd0;
        else if (bus_read)
            lb_rdata <= read_word;

endmodule

`default_nettype wire
