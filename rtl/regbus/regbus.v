// Register bus decoder on the reference clock, with the reference registers and the domain bridges.
`default_nettype none

module regbus #(
    parameter [31:0] RELEASE = 32'h0100_0000,   // set at synthesis from the tree
    parameter [31:0] COMMIT = 32'h0000_0000
) (
    input  wire        ref_clk,
    input  wire        ref_rst,
    input  wire        rb_req,
    input  wire        rb_we,
    input  wire [15:0] rb_addr,
    input  wire [31:0] rb_wdata,
    output wire        rb_ack,
    output wire [31:0] rb_rdata,
    output wire        rb_err,

    output reg         time_lb_req,
    output reg         time_lb_we,
    output reg  [11:0] time_lb_addr,
    output reg  [31:0] time_lb_wdata,
    input  wire [31:0] time_lb_rdata,

    output reg         delay_lb_req,
    output reg         delay_lb_we,
    output reg  [11:0] delay_lb_addr,
    output reg  [31:0] delay_lb_wdata,
    input  wire [31:0] delay_lb_rdata,

    output reg         mgmt_lb_req,
    output reg         mgmt_lb_we,
    output reg  [11:0] mgmt_lb_addr,
    output reg  [31:0] mgmt_lb_wdata,
    input  wire [31:0] mgmt_lb_rdata,

    output reg         flash_lb_req,
    output reg         flash_lb_we,
    output reg  [11:0] flash_lb_addr,
    output reg  [31:0] flash_lb_wdata,
    input  wire [31:0] flash_lb_rdata,

    input  wire        cell_clk,
    input  wire        cell_rst,
    input  wire        cell_ready,
    output wire        cell_lb_req,
    output wire        cell_lb_we,
    output wire [11:0] cell_lb_addr,
    output wire [31:0] cell_lb_wdata,
    input  wire [31:0] cell_lb_rdata,

    input  wire        hist_ready,
    output wire        hist_lb_req,
    output wire        hist_lb_we,
    output wire [11:0] hist_lb_addr,
    output wire [31:0] hist_lb_wdata,
    input  wire [31:0] hist_lb_rdata,

    input  wire        link_clk,
    input  wire        link_rst,
    input  wire        link_ready,
    output wire        link_lb_req,
    output wire        link_lb_we,
    output wire [11:0] link_lb_addr,
    output wire [31:0] link_lb_wdata,
    input  wire [31:0] link_lb_rdata
);

    localparam [31:0] ID_VALUE = 32'h4D43_0001;

    localparam [11:0] ADDR_ID = 12'h000;
    localparam [11:0] ADDR_SCRATCH = 12'h004;
    localparam [11:0] ADDR_RELEASE = 12'h008;
    localparam [11:0] ADDR_COMMIT = 12'h00C;
    localparam [11:0] ADDR_DELAY_FIRST = 12'h040;
    localparam [11:0] ADDR_DELAY_LAST = 12'h060;
    localparam [11:0] ADDR_TIME_SEC = 12'h010;
    localparam [11:0] ADDR_PPS_ERROR = 12'h024;

    // DECODE
    wire [3:0]  target = rb_addr[15:12];
    wire [11:0] offset = rb_addr[11:0];
    wire        aligned = rb_addr[1:0] == 2'd0;

    // Port counters: 16'h100 + 16'h80 n + 8 k for ports 0 to 7 and counters 0 to 11, two words each
    wire cell_mapped = aligned && (offset <= 12'h02C
                       || (offset >= 12'h100 && offset < 12'h500 && offset[6:0] <= 7'h5C));
    wire link_mapped = aligned && offset <= 12'h014;
    // Histograms: registers up to 16'h010, bin window 16'h800 to 16'hFFC
    wire hist_mapped = aligned && (offset <= 12'h010 || offset[11]);
    // A write to a read-only register is ignored and acknowledged without an error
    wire time_mapped = aligned && offset >= ADDR_TIME_SEC && offset <= ADDR_PPS_ERROR;
    wire delay_mapped = aligned && offset >= ADDR_DELAY_FIRST && offset <= ADDR_DELAY_LAST;
    wire local_mapped = aligned && (offset == ADDR_SCRATCH || offset == ADDR_ID || offset == ADDR_RELEASE
                                    || offset == ADDR_COMMIT);
    // Management: settings and MDIO up to 16'h018, counters 16'h040 to 16'h078
    wire mgmt_mapped = aligned && (offset <= 12'h018 || (offset >= 12'h040 && offset <= 12'h078));
    // Flash: control up to 16'h01C, page window 16'h100 to 16'h1FC
    wire flash_mapped = aligned && (offset <= 12'h01C || offset[11:8] == 4'h1);

    wire to_cell = target == 4'd1 && cell_mapped;
    wire to_link = target == 4'd2 && link_mapped;
    wire to_hist = target == 4'd5 && hist_mapped;
    wire to_time = target == 4'd0 && time_mapped;
    wire to_delay = target == 4'd0 && delay_mapped;
    wire to_mgmt = target == 4'd3 && mgmt_mapped;
    wire to_flash = target == 4'd4 && flash_mapped;
    wire to_local = !to_cell && !to_link && !to_hist;

    // BRIDGES
    wire        cell_ack, cell_err, link_ack, link_err, hist_ack, hist_err;
    wire [31:0] cell_rdata, link_rdata, hist_rdata;

    // A bridge starts a cycle after rb_req, from a registered decode, because the address comes
    // from the command engine across the die and the request fans out to the bridge's address
    // and data registers. The master holds the address until rb_ack, and the request register
    // clears in the cycle of the bridge's own ack, so one access never starts twice.
    reg cell_request;
    reg link_request;
    reg hist_request;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            cell_request <= 1'b0;
            link_request <= 1'b0;
            hist_request <= 1'b0;
        end else begin
            cell_request <= rb_req && to_cell && !cell_ack;
            link_request <= rb_req && to_link && !link_ack;
            hist_request <= rb_req && to_hist && !hist_ack;
        end

    // The cell registers answer three cycles after lb_req
    reg_bridge #(.READ_LATENCY(3)) cell_bridge (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .req(cell_request), .we(rb_we), .addr(offset),
        .wdata(rb_wdata), .ack(cell_ack), .rdata(cell_rdata), .err(cell_err),
        .far_clk(cell_clk), .far_rst(cell_rst), .far_ready(cell_ready),
        .lb_req(cell_lb_req), .lb_we(cell_lb_we), .lb_addr(cell_lb_addr), .lb_wdata(cell_lb_wdata),
        .lb_rdata(cell_lb_rdata));

    // The link registers answer two cycles after lb_req
    reg_bridge #(.READ_LATENCY(2)) link_bridge (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .req(link_request), .we(rb_we), .addr(offset),
        .wdata(rb_wdata), .ack(link_ack), .rdata(link_rdata), .err(link_err),
        .far_clk(link_clk), .far_rst(link_rst), .far_ready(link_ready),
        .lb_req(link_lb_req), .lb_we(link_lb_we), .lb_addr(link_lb_addr), .lb_wdata(link_lb_wdata),
        .lb_rdata(link_lb_rdata));

    // The histogram unit answers four cycles after lb_req
    reg_bridge #(.READ_LATENCY(4)) hist_bridge (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .req(hist_request), .we(rb_we), .addr(offset),
        .wdata(rb_wdata), .ack(hist_ack), .rdata(hist_rdata), .err(hist_err),
        .far_clk(cell_clk), .far_rst(cell_rst), .far_ready(hist_ready),
        .lb_req(hist_lb_req), .lb_we(hist_lb_we), .lb_addr(hist_lb_addr), .lb_wdata(hist_lb_wdata),
        .lb_rdata(hist_lb_rdata));

    // REFERENCE REGISTERS
    // A local access starts a cycle after rb_req from a registered target select, as a bridge does.
    // Each unit takes its local bus into registers beside itself and answers two cycles after
    // lb_req, so no path runs from the bus's address registers through a unit's read select and
    // back in one cycle.
    localparam [1:0] UNIT_WAIT = 2'd2;

    reg        local_request;
    reg        select_time;
    reg        select_delay;
    reg        select_mgmt;
    reg        select_flash;
    reg        select_identity;         // ID, SCRATCH, RELEASE or COMMIT
    reg [1:0]  local_select;            // 0 SCRATCH, 1 ID, 2 RELEASE, 3 COMMIT
    reg        local_busy;
    reg [1:0]  local_wait;
    reg        local_unit;
    reg [1:0]  local_source;            // 0 time base, 1 management, 2 flash, 3 receive delays
    reg        local_write;
    reg        local_read;              // a read of ID, SCRATCH, RELEASE or COMMIT
    reg        local_ack;
    reg        local_err;
    reg [31:0] local_rdata;
    reg [31:0] scratch;

    wire local_start = local_request && !local_busy && !local_ack;

    // The OR of the registered selects, so no decode of the four unit maps runs into one register
    wire select_unit = select_time || select_delay || select_mgmt || select_flash;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            local_request <= 1'b0;
            select_time <= 1'b0;
            select_delay <= 1'b0;
            select_mgmt <= 1'b0;
            select_flash <= 1'b0;
            select_identity <= 1'b0;
            local_select <= 2'd0;
            local_busy <= 1'b0;
            local_wait <= 2'd0;
            local_unit <= 1'b0;
            local_source <= 2'd0;
            local_write <= 1'b0;
            local_read <= 1'b0;
            local_ack <= 1'b0;
            local_err <= 1'b0;
            local_rdata <= 32'd0;
            scratch <= 32'd0;
            time_lb_req <= 1'b0;
            time_lb_we <= 1'b0;
            time_lb_addr <= 12'd0;
            time_lb_wdata <= 32'd0;
            delay_lb_req <= 1'b0;
            delay_lb_we <= 1'b0;
            delay_lb_addr <= 12'd0;
            delay_lb_wdata <= 32'd0;
            mgmt_lb_req <= 1'b0;
            mgmt_lb_we <= 1'b0;
            mgmt_lb_addr <= 12'd0;
            mgmt_lb_wdata <= 32'd0;
            flash_lb_req <= 1'b0;
            flash_lb_we <= 1'b0;
            flash_lb_addr <= 12'd0;
            flash_lb_wdata <= 32'd0;
        end else begin
            time_lb_req <= 1'b0;
            delay_lb_req <= 1'b0;
            mgmt_lb_req <= 1'b0;
            flash_lb_req <= 1'b0;
            local_ack <= 1'b0;

            // TARGET SELECT
            // Taken every cycle from the address that the master holds until rb_ack. The request
            // register clears in the cycle of the ack, so one access never starts twice.
            local_request <= rb_req && to_local && !rb_ack;
            select_time <= to_time;
            select_delay <= to_delay;
            select_mgmt <= to_mgmt;
            select_flash <= to_flash;
            select_identity <= target == 4'd0 && local_mapped;
            case (offset)
                ADDR_ID:      local_select <= 2'd1;
                ADDR_RELEASE: local_select <= 2'd2;
                ADDR_COMMIT:  local_select <= 2'd3;
                default:      local_select <= 2'd0;
            endcase

            // START
            // Every unit bus loads only for its own access, so each address and data register
            // drives one unit.
            if (local_start) begin
                local_busy <= 1'b1;
                local_wait <= select_unit ? UNIT_WAIT : 2'd0;
                local_unit <= select_unit;
                local_source <= select_delay ? 2'd3 : select_flash ? 2'd2 : select_mgmt ? 2'd1 : 2'd0;
                local_write <= rb_we;
                local_read <= !rb_we && select_identity;
                local_err <= !(select_unit || select_identity);
                if (select_identity && rb_we && local_select == 2'd0)
                    scratch <= rb_wdata;
            end
            if (local_start && select_time) begin
                time_lb_req <= 1'b1;
                time_lb_we <= rb_we;
                time_lb_addr <= offset;
                time_lb_wdata <= rb_wdata;
            end
            if (local_start && select_delay) begin
                delay_lb_req <= 1'b1;
                delay_lb_we <= rb_we;
                delay_lb_addr <= offset;
                delay_lb_wdata <= rb_wdata;
            end
            if (local_start && select_mgmt) begin
                mgmt_lb_req <= 1'b1;
                mgmt_lb_we <= rb_we;
                mgmt_lb_addr <= offset;
                mgmt_lb_wdata <= rb_wdata;
            end
            if (local_start && select_flash) begin
                flash_lb_req <= 1'b1;
                flash_lb_we <= rb_we;
                flash_lb_addr <= offset;
                flash_lb_wdata <= rb_wdata;
            end

            // COMPLETION
            // A start needs the bus idle and a completion needs it busy, so the two never meet.
            if (local_busy && local_wait != 2'd0)
                local_wait <= local_wait - 2'd1;
            if (local_busy && local_wait == 2'd0) begin
                local_busy <= 1'b0;
                local_ack <= 1'b1;
                if (local_unit && !local_write)
                    case (local_source)
                        2'd1:    local_rdata <= mgmt_lb_rdata;
                        2'd2:    local_rdata <= flash_lb_rdata;
                        2'd3:    local_rdata <= delay_lb_rdata;
                        default: local_rdata <= time_lb_rdata;
                    endcase
                else if (local_read)
                    case (local_select)
                        2'd1:    local_rdata <= ID_VALUE;
                        2'd2:    local_rdata <= RELEASE;
                        2'd3:    local_rdata <= COMMIT;
                        default: local_rdata <= scratch;
                    endcase
                else
                    local_rdata <= 32'd0;
            end
        end

    // ANSWER
    assign rb_ack = local_ack | cell_ack | link_ack | hist_ack;
    assign rb_err = (local_ack & local_err) | (cell_ack & cell_err) | (link_ack & link_err)
                  | (hist_ack & hist_err);
    assign rb_rdata = (local_ack ? local_rdata : 32'd0) | (cell_ack ? cell_rdata : 32'd0)
                    | (link_ack ? link_rdata : 32'd0) | (hist_ack ? hist_rdata : 32'd0);

endmodule

`default_nettype wire
