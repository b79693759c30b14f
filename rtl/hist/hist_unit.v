// Per-port frame length and inter-arrival histograms in sixteen block RAMs, on the cell clock.
`default_nettype none

module hist_unit (
    input  wire        clk,
    input  wire        rst,

    input  wire [7:0]  event_valid,
    input  wire [7:0]  event_interval_valid,
    input  wire [63:0] event_length_bin,
    input  wire [63:0] event_interval_bin,

    input  wire        freeze,
    input  wire        rewrite,
    input  wire [34:0] rewrite_value,
    output wire        busy,
    output reg         ready,

    input  wire        lb_req,
    input  wire        lb_we,
    input  wire [11:0] lb_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] lb_wdata,            // [31:4] not used
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] lb_rdata
);

    localparam [31:0] LAYOUT = 32'h4849_0001;

    // INPUT STAGE
    // Every input is registered once inside the area before any logic sees it.

    reg  [7:0]  valid_in;
    reg  [63:0] length_in;
    reg  [63:0] interval_in;
    reg  [7:0]  missed_in;
    reg         freeze_in;
    reg         rewrite_in;
    reg  [34:0] value_in;

    // A frame without an interval carries interval bin 255, which lies outside the layout
    integer i;
    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1)
            interval_in[8*i +: 8] <= event_interval_valid[i] ? event_interval_bin[8*i +: 8] : 8'hFF;
        length_in <= event_length_bin;
        value_in <= rewrite_value;
        if (rst) begin
            valid_in <= 8'd0;
            missed_in <= 8'd0;
            freeze_in <= 1'b0;
            rewrite_in <= 1'b0;
        end else begin
            valid_in <= ready ? event_valid : 8'd0;
            missed_in <= ready ? 8'd0 : event_valid;
            freeze_in <= freeze;
            rewrite_in <= rewrite;
        end
    end

    // RESET CLEAR

    reg        clearing;
    reg  [8:0] clear_count;
    reg [12:0] missed;

    always @(posedge clk)
        if (rst) begin
            clearing <= 1'b1;
            clear_count <= 9'd0;
            ready <= 1'b0;
        end else if (clearing) begin
            clear_count <= clear_count + 9'd1;
            if (clear_count == 9'd511) begin
                clearing <= 1'b0;
                ready <= 1'b1;
            end
        end

    integer p;
    reg [3:0] missed_now;
    always @* begin
        missed_now = 4'd0;
        for (p = 0; p < 8; p = p + 1)
            missed_now = missed_now + {3'd0, missed_in[p]};
    end

    always @(posedge clk)
        if (rst)
            missed <= 13'd0;
        else
            missed <= missed + {9'd0, missed_now};

    // FREEZE AND REWRITE

    reg         busy_state;
    reg         mode_freeze;
    reg         mode_rewrite;
    reg  [34:0] rewrite_hold;
    reg         rewrite_saturated;
    wire [7:0]  sequencer_busy;

    wire accept = (freeze_in | rewrite_in) && !busy_state && ready;

    always @(posedge clk)
        if (rst) begin
            busy_state <= 1'b0;
            mode_freeze <= 1'b0;
            mode_rewrite <= 1'b0;
            rewrite_hold <= 35'd0;
        end else begin
            busy_state <= accept | (|sequencer_busy);
            if (accept) begin
                mode_freeze <= freeze_in;
                mode_rewrite <= rewrite_in;
                if (rewrite_in)
                    rewrite_hold <= value_in;
            end
        end

    always @(posedge clk)
        rewrite_saturated <= &rewrite_hold;

    assign busy = busy_state | freeze_in | rewrite_in;

    // LOCAL BUS

    reg         bus_req;
    reg         bus_we;
    reg  [11:0] bus_addr;
    reg  [3:0]  bus_wdata;
    reg  [3:0]  select;
    reg  [15:0] select_line;

    always @(posedge clk) begin
        bus_we <= lb_we;
        bus_addr <= lb_addr;
        bus_wdata <= lb_wdata[3:0];
        bus_req <= !rst && lb_req;
    end

    // A bin read takes the block RAMs only while no sweep runs, so the sweep never waits
    wire read = bus_req && !bus_we;
    wire window = bus_addr[11];
    wire slot = read && window && !busy_state;

    always @(posedge clk)
        if (rst) begin
            select <= 4'd0;
            select_line <= 16'd1;
        end else if (bus_req && bus_we && bus_addr == 12'h000) begin
            select <= bus_wdata;
            select_line <= 16'd1 << bus_wdata;
        end

    // SEQUENCERS
    // Histogram 2n is the length histogram of port n and 2n + 1 its inter-arrival histogram.

    wire [16*35-1:0] frozen_words;
    wire [15:0]      live_flags;
    wire [15:0]      frozen_flags;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : ports
            hist_sequencer #(
                .PORT(n)
            ) sequencer (
                .clk(clk), .rst(rst),
                .clearing(clearing), .clear_high(clear_count[8]),
                .push(valid_in[n]), .push_length_bin(length_in[8*n +: 8]),
                .push_interval_bin(interval_in[8*n +: 8]),
                .marker(accept), .mode_freeze(mode_freeze), .mode_rewrite(mode_rewrite),
                .rewrite_value(rewrite_hold), .rewrite_saturated(rewrite_saturated),
                .slot(slot), .slot_select(select_line[2*n +: 2] & {2{slot}}),
                .slot_bin(bus_addr[10:3]), .frozen_words(frozen_words[70*n +: 70]),
                .busy(sequencer_busy[n]), .live_flags(live_flags[2*n +: 2]),
                .frozen_flags(frozen_flags[2*n +: 2]));
        end
    endgenerate

    // READ DATA
    // Register words are taken in the cycle after lb_req and bin words two cycles later, when
    // every block RAM but the selected one shows zero.

    reg  [31:0] register_word;
    reg         read_latch, bins_latch;
    reg         read_out, bins_out;

    always @(posedge clk)
        if (read)
            case (bus_addr)
                12'h000: register_word <= {28'd0, select};
                12'h004: register_word <= {live_flags, frozen_flags};
                12'h008: register_word <= {31'd0, busy};
                12'h00C: register_word <= {19'd0, missed};
                12'h010: register_word <= LAYOUT;
                default: register_word <= 32'd0;
            endcase

    always @(posedge clk)
        if (rst) begin
            read_latch <= 1'b0;
            bins_latch <= 1'b0;
            read_out <= 1'b0;
            bins_out <= 1'b0;
        end else begin
            read_latch <= read;
            bins_latch <= slot;
            read_out <= read_latch;
            bins_out <= bins_latch;
        end

    integer k;
    reg [34:0] frozen_any;
    always @* begin
        frozen_any = 35'd0;
        for (k = 0; k < 16; k = k + 1)
            frozen_any = frozen_any | frozen_words[35*k +: 35];
    end

    wire [31:0] bin_field = !bins_out ? 32'd0
                          : bus_addr[2] ? {29'd0, frozen_any[34:32]} : frozen_any[31:0];

    always @(posedge clk)
        if (rst)
            lb_rdata <= 32'd0;
        else if (read_out)
            lb_rdata <= register_word | bin_field;

endmodule

`default_nettype wire
