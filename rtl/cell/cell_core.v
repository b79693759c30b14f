// Cell-domain core: ingress writers, cell buffer and allocator, merge, reassembly, registers and histograms.
`default_nettype none

module cell_core (
    input  wire           clk,
    input  wire           rst,

    input  wire [7:0]     xf_valid,
    input  wire [8*72-1:0] xf_data,
    output wire [7:0]     xf_pop,
    input  wire [7:0]     xf_in_reset,
    input  wire [7:0]     port_down,
    output wire [7:0]     port_reset,

    output wire           of_wr,
    output wire [143:0]   of_data,
    input  wire [9:0]     of_free,
    input  wire           of_reset,

    input  wire           lb_req,
    input  wire           lb_we,
    input  wire [11:0]    lb_addr,
    input  wire [31:0]    lb_wdata,
    output wire [31:0]    lb_rdata,

    output wire           ready,
    output wire           counter_snapshot,

    input  wire           hist_lb_req,
    input  wire           hist_lb_we,
    input  wire [11:0]    hist_lb_addr,
    input  wire [31:0]    hist_lb_wdata,
    output wire [31:0]    hist_lb_rdata,
    output reg            hist_ready
);

    localparam RD_LATENCY = 6;
    localparam WR_TO_RD = 2;
    localparam WALK_LATENCY = 3;
    localparam HIST_RETURN = 4;             // two stages to the histogram unit and two back

    // WRITER BUSES
    wire [7:0]       alloc_req;
    wire [8*12-1:0]  alloc_prev;
    wire [7:0]       alloc_gnt;
    wire [10:0]      alloc_cell;
    wire [7:0]       alloc_empty;
    wire [7:0]       wr_req;
    wire [8*13-1:0]  wr_addr;
    wire [8*128-1:0] wr_data;
    wire [7:0]       wr_gnt;
    wire [7:0]       discard_req;
    wire [8*11-1:0]  discard_head;
    wire [8*8-1:0]   discard_count;
    wire [7:0]       discard_gnt;
    wire [7:0]       desc_push;
    wire [8*108-1:0] desc_data;
    wire [7:0]       desc_full;
    wire [8*64-1:0]  horizon;
    wire [7:0]       event_valid;
    wire [8*3-1:0]   event_code;
    wire [8*14-1:0]  event_length;
    wire [8*6-1:0]   event_skipped;
    wire [7:0]       flush_frame;
    wire [8*10-1:0]  flush_queued;
    wire [8*3-1:0]   flush_released;
    wire [7:0]       flush_waiting;
    wire [7:0]       hist_valid;
    wire [7:0]       hist_interval_valid;
    wire [8*8-1:0]   hist_length_bin;
    wire [8*8-1:0]   hist_interval_bin;

    // MERGE AND REASSEMBLY BUSES
    wire [7:0]       head_valid;
    wire [8*108-1:0] head_data;
    wire [7:0]       next_valid;
    wire [8*108-1:0] next_data;
    wire [7:0]       more_queued;
    wire [7:0]       loading;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]       pop;               // the merge's own, watched by the testbench
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]       pop_next;
    wire [7:0]       queue_pop;         // a copy of pop at each FIFO
    wire             release_valid;
    wire [91:0]      release_data;
    wire             release_pop;
    wire             rd_req;
    wire [12:0]      rd_addr;
    wire             rd_valid;
    wire [127:0]     rd_data;
    wire             rd_parity_error;
    wire             walk_req;
    wire [10:0]      walk_cell;
    wire             walk_ready;
    wire             walk_valid;
    wire [10:0]      walk_next;
    wire             walk_corrected;
    wire             walk_uncorrectable;
    wire             free_valid;
    wire [10:0]      free_cell;

    // CONTROL
    wire             flush;
    wire             init_done;
    wire [11:0]      free_count;
    wire [1:0]       inject_bits;
    wire             inject_arm;
    wire             lt_corrected;
    wire             lt_uncorrectable;
    wire             parity_error;
    wire [7:0]       prev_valid;

    // RESET COPIES
    // The reset reaches a few thousand registers across the die, so every unit takes its own copy,
    // one cycle after the input and all in the same cycle.
    wire [7:0] port_rst;
    wire       buffer_rst;
    wire       allocator_rst;
    wire       merge_rst;
    wire       reassembly_rst;
    wire       regs_rst;
    wire       hist_rst;

    reset_copy buffer_reset (.clk(clk), .rst_in(rst), .rst_out(buffer_rst));
    reset_copy allocator_reset (.clk(clk), .rst_in(rst), .rst_out(allocator_rst));
    reset_copy merge_reset (.clk(clk), .rst_in(rst), .rst_out(merge_rst));
    reset_copy reassembly_reset (.clk(clk), .rst_in(rst), .rst_out(reassembly_rst));
    reset_copy regs_reset (.clk(clk), .rst_in(rst), .rst_out(regs_rst));
    reset_copy hist_reset (.clk(clk), .rst_in(rst), .rst_out(hist_rst));

    // FLUSH COPIES
    // The flush pulse of the registers reaches the same units, so each takes its own copy too. Every
    // unit acts on the flush in the same cycle, one after ready has fallen.
    wire [7:0] port_flush;
    wire       allocator_flush;
    wire       merge_flush;
    wire       reassembly_flush;

    pulse_copy allocator_flush_copy (.clk(clk), .pulse_in(flush), .pulse_out(allocator_flush));
    pulse_copy merge_flush_copy (.clk(clk), .pulse_in(flush), .pulse_out(merge_flush));
    pulse_copy reassembly_flush_copy (.clk(clk), .pulse_in(flush), .pulse_out(reassembly_flush));

    // INGRESS WRITERS AND DESCRIPTOR FIFOS

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : ports
            reset_copy port_reset_copy (.clk(clk), .rst_in(rst), .rst_out(port_rst[n]));
            pulse_copy port_flush_copy (.clk(clk), .pulse_in(flush), .pulse_out(port_flush[n]));

            ingress_writer writer (
                .clk(clk), .rst(port_rst[n]), .enable(ready), .flush(port_flush[n]),
                .xf_valid(xf_valid[n]), .xf_data(xf_data[72*n +: 72]), .xf_pop(xf_pop[n]),
                .xf_in_reset(xf_in_reset[n]), .port_down(port_down[n]),
                .alloc_req(alloc_req[n]), .alloc_prev(alloc_prev[12*n +: 12]),
                .alloc_gnt(alloc_gnt[n]), .alloc_cell(alloc_cell), .alloc_empty(alloc_empty[n]),
                .wr_req(wr_req[n]), .wr_addr(wr_addr[13*n +: 13]), .wr_data(wr_data[128*n +: 128]),
                .wr_gnt(wr_gnt[n]),
                .discard_req(discard_req[n]), .discard_head(discard_head[11*n +: 11]),
                .discard_count(discard_count[8*n +: 8]), .discard_gnt(discard_gnt[n]),
                .desc_push(desc_push[n]), .desc_data(desc_data[108*n +: 108]),
                .desc_full(desc_full[n]),
                .horizon(horizon[64*n +: 64]), .flush_frame(flush_frame[n]),
                .event_valid(event_valid[n]), .event_code(event_code[3*n +: 3]),
                .event_length(event_length[14*n +: 14]), .event_skipped(event_skipped[6*n +: 6]),
                .hist_valid(hist_valid[n]), .hist_length_bin(hist_length_bin[8*n +: 8]),
                .hist_interval_valid(hist_interval_valid[n]),
                .hist_interval_bin(hist_interval_bin[8*n +: 8]));

            // Each FIFO pops from its own copy of the merge's pop, which enables the whole head
            pulse_copy pop_copy (.clk(clk), .pulse_in(pop_next[n]), .pulse_out(queue_pop[n]));

            desc_fifo queue (
                .clk(clk), .rst(port_rst[n]), .flush(port_flush[n]),
                .push(desc_push[n]), .push_data(desc_data[108*n +: 108]), .full(desc_full[n]),
                .pop(queue_pop[n]), .head_valid(head_valid[n]), .head_data(head_data[108*n +: 108]),
                .next_valid(next_valid[n]), .next_data(next_data[108*n +: 108]),
                .more_queued(more_queued[n]), .loading(loading[n]),
                .flush_count(flush_queued[10*n +: 10]));

            assign prev_valid[n] = alloc_prev[12*n + 11];
        end
    endgenerate

    // CELL BUFFER AND ALLOCATOR

    cell_buffer #(.RD_LATENCY(RD_LATENCY), .WR_TO_RD(WR_TO_RD)) buffer (
        .clk(clk), .rst(buffer_rst),
        .wr_req(wr_req), .wr_addr(wr_addr), .wr_data(wr_data), .wr_gnt(wr_gnt),
        .rd_req(rd_req), .rd_addr(rd_addr), .rd_valid(rd_valid), .rd_data(rd_data),
        .rd_parity_error(rd_parity_error));

    /* verilator lint_off PINCONNECTEMPTY */
    cell_allocator #(.WALK_LATENCY(WALK_LATENCY)) allocator (
        .clk(clk), .rst(allocator_rst), .flush(allocator_flush),
        .alloc_req(alloc_req), .alloc_prev(alloc_prev), .alloc_gnt(alloc_gnt),
        .alloc_cell(alloc_cell), .alloc_empty(alloc_empty),
        .discard_req(discard_req), .discard_head(discard_head), .discard_count(discard_count),
        .discard_gnt(discard_gnt),
        .free_valid(free_valid), .free_cell(free_cell),
        .walk_req(walk_req), .walk_cell(walk_cell), .walk_ready(walk_ready),
        .walk_valid(walk_valid), .walk_next(walk_next), .walk_corrected(walk_corrected),
        .walk_uncorrectable(walk_uncorrectable),
        .free_count(free_count), .init_done(init_done),
        .inject_bits(inject_bits), .inject_arm(inject_arm),
        .lt_corrected(lt_corrected), .lt_uncorrectable(lt_uncorrectable), .lt_alarm());
    /* verilator lint_on PINCONNECTEMPTY */

    // MERGE

    merge merge (
        .clk(clk), .rst(merge_rst), .flush(merge_flush),
        .head_valid(head_valid), .head_data(head_data), .next_valid(next_valid),
        .next_data(next_data), .more_queued(more_queued), .loading(loading),
        .port_off(port_down | xf_in_reset), .horizon(horizon), .pop(pop), .pop_next(pop_next),
        .release_valid(release_valid), .release_data(release_data), .release_pop(release_pop),
        .flush_released(flush_released));

    // REASSEMBLY

    reassembly #(.RD_LATENCY(RD_LATENCY)) reassembly (
        .clk(clk), .rst(reassembly_rst), .enable(ready), .flush(reassembly_flush),
        .release_valid(release_valid), .release_data(release_data), .release_pop(release_pop),
        .rd_req(rd_req), .rd_addr(rd_addr), .rd_valid(rd_valid), .rd_data(rd_data),
        .rd_parity_error(rd_parity_error),
        .walk_req(walk_req), .walk_cell(walk_cell), .walk_ready(walk_ready),
        .walk_valid(walk_valid), .walk_next(walk_next), .walk_corrected(walk_corrected),
        .walk_uncorrectable(walk_uncorrectable),
        .free_valid(free_valid), .free_cell(free_cell),
        .of_wr(of_wr), .of_data(of_data), .of_free(of_free), .of_reset(of_reset),
        .parity_error(parity_error), .flush_waiting(flush_waiting));

    // REGISTERS

    wire        hist_freeze;
    wire        hist_rewrite;
    wire [34:0] hist_rewrite_value;
    reg         hist_back_busy;

    cell_regs #(.HIST_RETURN(HIST_RETURN)) regs (
        .clk(clk), .rst(regs_rst),
        .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata), .lb_rdata(lb_rdata),
        .init_done(init_done), .free_count(free_count), .port_down(port_down),
        .flush(flush), .ready(ready), .port_reset(port_reset),
        .counter_snapshot(counter_snapshot),
        .hist_freeze(hist_freeze), .hist_rewrite(hist_rewrite),
        .hist_rewrite_value(hist_rewrite_value), .hist_busy(hist_back_busy),
        .lt_inject_bits(inject_bits), .lt_inject_arm(inject_arm),
        .link_write(|(alloc_gnt & prev_valid)),
        .event_valid(event_valid), .event_code(event_code), .event_length(event_length),
        .event_skipped(event_skipped),
        .flush_frame(flush_frame), .flush_queued(flush_queued), .flush_released(flush_released),
        .flush_waiting(flush_waiting),
        .lt_corrected(lt_corrected), .lt_uncorrectable(lt_uncorrectable),
        .parity_error(parity_error));

    // HISTOGRAM STAGES
    // Events and strobes reach the histogram area through the same two stages, so a strobe keeps
    // its place among the events. The hist_send stage is placed freely between the writers and the
    // area, and the hist_stage registers and u_hist are placed inside it. The busy and ready bits
    // come back through one stage in the area and one outside.
    reg [7:0]   hist_send_valid;
    reg [7:0]   hist_send_interval_valid;
    reg [63:0]  hist_send_length_bin;
    reg [63:0]  hist_send_interval_bin;
    reg         hist_send_freeze;
    reg         hist_send_rewrite;
    reg [34:0]  hist_send_rewrite_value;
    reg [7:0]   hist_stage_valid;
    reg [7:0]   hist_stage_interval_valid;
    reg [63:0]  hist_stage_length_bin;
    reg [63:0]  hist_stage_interval_bin;
    reg         hist_stage_freeze;
    reg         hist_stage_rewrite;
    reg [34:0]  hist_stage_rewrite_value;
    reg         hist_stage_busy;
    reg         hist_stage_ready;
    reg         hist_back_ready;
    reg         hist_initialized;           // the free list has been initialized since the reset
    wire        hist_busy;
    wire        hist_unit_ready;

    always @(posedge clk)
        if (hist_rst) begin
            hist_send_valid <= 8'd0;
            hist_send_interval_valid <= 8'd0;
            hist_send_freeze <= 1'b0;
            hist_send_rewrite <= 1'b0;
            hist_stage_valid <= 8'd0;
            hist_stage_interval_valid <= 8'd0;
            hist_stage_freeze <= 1'b0;
            hist_stage_rewrite <= 1'b0;
            hist_stage_busy <= 1'b0;
            hist_stage_ready <= 1'b0;
            hist_back_busy <= 1'b0;
            hist_back_ready <= 1'b0;
            hist_initialized <= 1'b0;
            hist_ready <= 1'b0;
        end else begin
            hist_send_valid <= hist_valid;
            hist_send_interval_valid <= hist_interval_valid;
            hist_send_freeze <= hist_freeze;
            hist_send_rewrite <= hist_rewrite;
            hist_stage_valid <= hist_send_valid;
            hist_stage_interval_valid <= hist_send_interval_valid;
            hist_stage_freeze <= hist_send_freeze;
            hist_stage_rewrite <= hist_send_rewrite;
            hist_stage_busy <= hist_busy;
            hist_stage_ready <= hist_unit_ready;
            hist_back_busy <= hist_stage_busy;
            hist_back_ready <= hist_stage_ready;
            if (init_done)
                hist_initialized <= 1'b1;
            hist_ready <= hist_initialized & hist_back_ready;
        end

    always @(posedge clk) begin
        hist_send_length_bin <= hist_length_bin;
        hist_send_interval_bin <= hist_interval_bin;
        hist_send_rewrite_value <= hist_rewrite_value;
        hist_stage_length_bin <= hist_send_length_bin;
        hist_stage_interval_bin <= hist_send_interval_bin;
        hist_stage_rewrite_value <= hist_send_rewrite_value;
    end

    // HISTOGRAM UNIT

    hist_unit u_hist (
        .clk(clk), .rst(hist_rst),
        .event_valid(hist_stage_valid), .event_interval_valid(hist_stage_interval_valid),
        .event_length_bin(hist_stage_length_bin), .event_interval_bin(hist_stage_interval_bin),
        .freeze(hist_stage_freeze), .rewrite(hist_stage_rewrite),
        .rewrite_value(hist_stage_rewrite_value),
        .busy(hist_busy), .ready(hist_unit_ready),
        .lb_req(hist_lb_req), .lb_we(hist_lb_we), .lb_addr(hist_lb_addr), .lb_wdata(hist_lb_wdata),
        .lb_rdata(hist_lb_rdata));

endmodule

`default_nettype wire
