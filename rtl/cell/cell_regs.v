// Cell-domain registers and per-port counters on the local bus.
`default_nettype none

module cell_regs #(
    parameter HIST_RETURN = 4           // cycles from the strobes until the unit's busy is back
) (
    input  wire          clk,
    input  wire          rst,

    input  wire          lb_req,
    input  wire          lb_we,
    input  wire [11:0]   lb_addr,
    input  wire [31:0]   lb_wdata,
    output reg  [31:0]   lb_rdata,

    input  wire          init_done,
    input  wire [11:0]   free_count,
    input  wire [7:0]    port_down,
    output reg           flush,
    output reg           ready,
    output reg  [7:0]    port_reset,

    output reg           counter_snapshot,   // one cycle, the snapshot instant
    output reg           hist_freeze,        // same cycle as counter_snapshot
    output reg           hist_rewrite,
    output reg  [34:0]   hist_rewrite_value,
    input  wire          hist_busy,

    output reg  [1:0]    lt_inject_bits,
    output reg           lt_inject_arm,      // one cycle after the write
    input  wire          link_write,         // a grant that writes the link table

    input  wire [7:0]    event_valid,
    input  wire [8*3-1:0] event_code,
    input  wire [8*14-1:0] event_length,
    input  wire [8*6-1:0] event_skipped,
    input  wire [7:0]    flush_frame,        // the one-cycle counts of a flush
    input  wire [8*10-1:0] flush_queued,
    input  wire [8*3-1:0] flush_released,
    input  wire [7:0]    flush_waiting,
    input  wire          lt_corrected,
    input  wire          lt_uncorrectable,
    input  wire          parity_error
);

    // ADDRESS MAP
    localparam [11:0] A_STATUS = 12'h000, A_FREE_COUNT = 12'h004, A_ALARM_CLEAR = 12'h008,
                      A_CONTROL = 12'h00C, A_LT_CORRECTED = 12'h010, A_LT_UNCORRECTABLE = 12'h014,
                      A_BUF_PARITY = 12'h018, A_LT_INJECT = 12'h01C, A_FREE_LOW = 12'h020,
                      A_COUNTER_CONTROL = 12'h024, A_LOAD_LOW = 12'h028, A_LOAD_HIGH = 12'h02C;
    localparam [11:0] PORT_BASE = 12'h100;
    localparam COUNTERS = 12;

    // ACCESS DECODE

    reg flush_pending;              // flush written, allocator not yet re-initializing

    wire write = lb_req & lb_we & ready;
    wire read = lb_req & ~lb_we;
    wire flush_write = write & (lb_addr == A_CONTROL) & lb_wdata[0];

    // CONTROL

    reg alarm_link;
    reg alarm_parity;
    reg lt_inject_armed;            // mirrors the allocator, which disarms at its next link write
    reg link_write_seen;
    reg arm_seen;

    always @(posedge clk)
        if (rst) begin
            flush <= 1'b0;
            flush_pending <= 1'b0;
            ready <= 1'b0;
            link_write_seen <= 1'b0;
            arm_seen <= 1'b0;
            port_reset <= 8'd0;
            lt_inject_bits <= 2'd0;
            lt_inject_arm <= 1'b0;
            lt_inject_armed <= 1'b0;
            alarm_link <= 1'b0;
            alarm_parity <= 1'b0;
        end else begin
            // Ready is registered because it reaches every writer. It falls with the flush pulse
            // and rises a cycle after init_done.
            flush <= flush_write;
            if (flush_write)
                flush_pending <= 1'b1;
            else if (!init_done)
                flush_pending <= 1'b0;
            ready <= init_done & ~flush_write & ~flush_pending;

            if (write & (lb_addr == A_CONTROL))
                port_reset <= lb_wdata[15:8];

            // The allocator arms on the pulse and ignores a link write in that same cycle
            lt_inject_arm <= write & (lb_addr == A_LT_INJECT) & lb_wdata[2];
            link_write_seen <= link_write;
            arm_seen <= lt_inject_arm;
            if (write & (lb_addr == A_LT_INJECT)) begin
                lt_inject_bits <= lb_wdata[1:0];
                lt_inject_armed <= lb_wdata[2];
            end else if (link_write_seen & ~arm_seen) begin
                lt_inject_armed <= 1'b0;
            end

            if (lt_uncorrectable)
                alarm_link <= 1'b1;
            else if (write & (lb_addr == A_ALARM_CLEAR) & lb_wdata[1])
                alarm_link <= 1'b0;

            if (parity_error)
                alarm_parity <= 1'b1;
            else if (write & (lb_addr == A_ALARM_CLEAR) & lb_wdata[2])
                alarm_parity <= 1'b0;
        end

    // CELL COUNTERS

    reg [31:0] corrected_count;
    reg [31:0] uncorrectable_count;
    reg [31:0] parity_count;
    reg [11:0] free_low;

    wire read_free_low = read & (lb_addr == A_FREE_LOW);

    always @(posedge clk)
        if (rst) begin
            corrected_count <= 32'd0;
            uncorrectable_count <= 32'd0;
            parity_count <= 32'd0;
            free_low <= 12'd2048;
        end else begin
            corrected_count <= corrected_count + {31'd0, lt_corrected};
            uncorrectable_count <= uncorrectable_count + {31'd0, lt_uncorrectable};
            parity_count <= parity_count + {31'd0, parity_error};

            // The low mark restarts from the present count once it has been read, and it is not
            // kept while the free list initializes.
            if (read_free_low)
                free_low <= free_count;
            else if (ready && free_count < free_low)
                free_low <= free_count;
        end

    // PORT COUNTERS

    reg  [31:0] load_low;
    reg  [31:0] load_high;
    reg         counter_load;
    wire        counter_busy;
    wire [63:0] counter_word;

    // The unit's busy comes back HIST_RETURN cycles after the strobe, so [8] is held over that gap
    // by a count of its own and never drops between the strobe and the sweep.
    localparam RETURN_BITS = $clog2(HIST_RETURN + 1);
    /* verilator lint_off WIDTHTRUNC */
    localparam [RETURN_BITS-1:0] RETURN_COUNT = HIST_RETURN;
    /* verilator lint_on WIDTHTRUNC */
    reg [RETURN_BITS-1:0] hist_wait;

    wire control_busy = counter_busy | hist_freeze | hist_rewrite | (hist_wait != 0) | hist_busy;
    wire counter_write = write & (lb_addr == A_COUNTER_CONTROL) & ~control_busy;

    always @(posedge clk)
        if (rst) begin
            load_low <= 32'd0;
            load_high <= 32'd0;
            counter_snapshot <= 1'b0;
            counter_load <= 1'b0;
            hist_freeze <= 1'b0;
            hist_rewrite <= 1'b0;
            hist_rewrite_value <= 35'd0;
            hist_wait <= 0;
        end else begin
            if (write & (lb_addr == A_LOAD_LOW))
                load_low <= lb_wdata;
            if (write & (lb_addr == A_LOAD_HIGH))
                load_high <= lb_wdata;
            counter_snapshot <= counter_write & lb_wdata[0];
            counter_load <= counter_write & lb_wdata[1];

            // HISTOGRAM STROBES
            hist_freeze <= counter_write & lb_wdata[0];
            hist_rewrite <= counter_write & (lb_wdata[1] | lb_wdata[2]);
            if (counter_write)
                hist_rewrite_value <= lb_wdata[2] ? 35'd0 : {load_high[2:0], load_low};
            if (hist_freeze | hist_rewrite)
                hist_wait <= RETURN_COUNT;
            else if (hist_wait != 0)
                hist_wait <= hist_wait - 1'b1;
        end

    // The snapshot word follows lb_addr in every cycle, so it is ready two cycles after lb_req
    wire [2:0]  port_index = lb_addr[9:7] - PORT_BASE[9:7];
    wire [3:0]  counter_index = lb_addr[6:3];
    wire        port_hit = (lb_addr >= PORT_BASE) && (lb_addr < PORT_BASE + 12'h400)
                         && (counter_index < COUNTERS) && (lb_addr[1:0] == 2'd0);

    counter_store store (
        .clk(clk), .rst(rst),
        .event_valid(event_valid), .event_code(event_code), .event_length(event_length),
        .event_skipped(event_skipped),
        .flush_frame(flush_frame), .flush_queued(flush_queued), .flush_released(flush_released),
        .flush_waiting(flush_waiting), .port_down(port_down),
        .snapshot(counter_snapshot), .load(counter_load), .load_value({load_high, load_low}),
        .busy(counter_busy),
        .read_address({port_index, counter_index}), .read_data(counter_word));

    // READ
    // The bridge holds lb_addr from lb_req until its next access and samples lb_rdata three cycles
    // after lb_req (its READ_LATENCY). A register with a read side effect is captured in the cycle
    // of lb_req.
    reg         read_1;
    reg         read_2;
    reg         select_port_hit;
    reg         select_high;
    reg  [31:0] local_word;

    always @(posedge clk)
        if (rst) begin
            read_1 <= 1'b0;
            read_2 <= 1'b0;
            select_port_hit <= 1'b0;
            select_high <= 1'b0;
            local_word <= 32'd0;
        end else begin
            read_1 <= read;
            read_2 <= read_1;
            if (read) begin
                select_port_hit <= port_hit;
                select_high <= lb_addr[2];
                case (lb_addr)
                    A_STATUS:          local_word <= {16'd0, port_down, 5'd0, alarm_parity,
                                                      alarm_link, init_done};
                    A_FREE_COUNT:      local_word <= {20'd0, free_count};
                    A_CONTROL:         local_word <= {16'd0, port_reset, 7'd0, flush_pending};
                    A_LT_CORRECTED:    local_word <= corrected_count;
                    A_LT_UNCORRECTABLE: local_word <= uncorrectable_count;
                    A_BUF_PARITY:      local_word <= parity_count;
                    A_LT_INJECT:       local_word <= {29'd0, lt_inject_armed, lt_inject_bits};
                    A_FREE_LOW:        local_word <= {20'd0, free_low};
                    A_COUNTER_CONTROL: local_word <= {23'd0, control_busy, 8'd0};
                    A_LOAD_LOW:        local_word <= load_low;
                    A_LOAD_HIGH:       local_word <= load_high;
                    default:           local_word <= 32'd0;
                endcase
            end
        end

    always @(posedge clk)
        if (rst)
            lb_rdata <= 32'd0;
        else if (read_2)
            lb_rdata <= !select_port_hit ? local_word
                      : select_high ? counter_word[63:32] : counter_word[31:0];

endmodule

`default_nettype wire
