// Per-port 64-bit counters: fabric deltas swept into block-RAM totals, with a snapshot copy.
`default_nettype none

module counter_store (
    input  wire            clk,
    input  wire            rst,

    input  wire [7:0]      event_valid,
    input  wire [8*3-1:0]  event_code,
    input  wire [8*14-1:0] event_length,
    input  wire [8*6-1:0]  event_skipped,
    input  wire [7:0]      flush_frame,
    input  wire [8*10-1:0] flush_queued,
    input  wire [8*3-1:0]  flush_released,
    input  wire [7:0]      flush_waiting,
    input  wire [7:0]      port_down,

    input  wire            snapshot,
    input  wire            load,
    input  wire [63:0]     load_value,
    output wire            busy,

    input  wire [6:0]      read_address,      // 16 n + k
    output wire [63:0]     read_data          // two cycles after its address
);

    localparam COUNTERS = 12;
    localparam VISITS = 8 * COUNTERS;
    localparam WIDEST = 22;

    localparam [2:0] EV_QUEUED = 3'd7;
    localparam K_FRAMES = 0, K_BYTES = 1, K_OVERFLOW = 9, K_LOST_EVENTS = 10, K_FLUSH = 11;

    // Delta and pending width of counter k, sized for 256 cycles of its largest step
    function integer delta_width(input integer k);
        delta_width = (k == K_BYTES) ? 22 : (k == K_OVERFLOW) ? 14 : (k == K_FLUSH) ? 19 : 9;
    endfunction

    // INPUT STAGE

    reg [7:0]      valid_in;
    reg [8*3-1:0]  code_in;
    reg [8*14-1:0] length_in;
    reg [8*6-1:0]  skipped_in;
    reg [8*11-1:0] flushed_in;
    reg [7:0]      down_seen;
    reg [7:0]      went_down;

    integer m;
    always @(posedge clk) begin
        code_in <= event_code;
        length_in <= event_length;
        if (rst) begin
            valid_in <= 8'd0;
            skipped_in <= {8*6{1'b0}};
            flushed_in <= {8*11{1'b0}};
            down_seen <= 8'd0;
            went_down <= 8'd0;
        end else begin
            valid_in <= event_valid;
            skipped_in <= event_skipped;
            for (m = 0; m < 8; m = m + 1)
                flushed_in[11*m +: 11] <= {10'd0, flush_frame[m]} + {1'd0, flush_queued[10*m +: 10]}
                                        + {8'd0, flush_released[3*m +: 3]} + {10'd0, flush_waiting[m]};
            down_seen <= port_down;
            went_down <= port_down & ~down_seen;
        end
    end

    // SWEEP

    reg        pass;                 // copy, load or clear pass in progress
    reg        pass_snapshot;
    reg        pass_load;
    reg        pass_clear;
    reg [6:0]  pass_left;
    reg [2:0]  sweep_port;
    reg [3:0]  sweep_counter;
    reg [7:0]  port_select;
    reg [11:0] counter_select;
    reg [63:0] load_hold;
    reg        busy_hold;
    reg        last_written;         // the last write of a pass lands in this cycle
    reg        last_landed;

    // Every delta moves into the pending set in the strobe cycle, so the sweep skips that cycle
    wire move = snapshot | load;
    wire visit = ~move;
    wire take = visit & ~pass;

    always @(posedge clk)
        if (rst) begin
            load_hold <= 64'd0;
            busy_hold <= 1'b1;
        end else begin
            if (load)
                load_hold <= load_value;
            if (move)
                busy_hold <= 1'b1;
            else if (last_landed)
                busy_hold <= 1'b0;
        end

    assign busy = busy_hold | snapshot | load;

    // The clear pass after reset writes zero into both RAMs, since block RAM has no reset
    always @(posedge clk)
        if (rst) begin
            pass <= 1'b1;
            pass_snapshot <= 1'b1;
            pass_load <= 1'b1;
            pass_clear <= 1'b1;
            pass_left <= VISITS[6:0];
            sweep_port <= 3'd0;
            sweep_counter <= 4'd0;
            port_select <= 8'd1;
            counter_select <= 12'd1;
        end else if (move) begin
            pass <= 1'b1;
            pass_snapshot <= snapshot;
            pass_load <= load;
            pass_clear <= 1'b0;
            pass_left <= VISITS[6:0];
        end else begin
            if (pass && pass_left == 7'd1)
                pass <= 1'b0;
            pass_left <= pass_left - 7'd1;

            if (counter_select[COUNTERS-1]) begin
                sweep_counter <= 4'd0;
                counter_select <= 12'd1;
                sweep_port <= sweep_port + 3'd1;
                port_select <= {port_select[6:0], port_select[7]};
            end else begin
                sweep_counter <= sweep_counter + 4'd1;
                counter_select <= {counter_select[COUNTERS-2:0], 1'b0};
            end
        end

    // DELTAS AND PENDING SET

    reg [WIDEST-1:0] port_value [0:7];
    reg [13:0]       port_step [0:7];

    genvar n, k;
    generate
        for (n = 0; n < 8; n = n + 1) begin : ports
            wire                      valid = valid_in[n];
            wire [2:0]                code = code_in[3*n +: 3];
            wire                      queued = valid && code == EV_QUEUED;
            wire [COUNTERS*WIDEST-1:0] values;   // pending during a pass, delta otherwise
            wire [COUNTERS*14-1:0]     steps;

            for (k = 0; k < COUNTERS; k = k + 1) begin : counters
                localparam WIDTH = delta_width(k);
                localparam integer CODE = k - 2;

                wire [WIDTH-1:0] step;
                reg  [WIDTH-1:0] delta;
                reg  [WIDTH-1:0] pending;
                wire [WIDTH:0]   grown = {1'b0, delta} + {1'b0, step};
                wire             taken = take & port_select[n] & counter_select[k];

                if (k == K_FRAMES) begin : frames
                    assign step = {{(WIDTH-1){1'b0}}, queued};
                end else if (k == K_BYTES) begin : bytes
                    assign step = {{(WIDTH-14){1'b0}}, queued ? length_in[14*n +: 14] : 14'd0};
                end else if (k == K_OVERFLOW) begin : overflow
                    assign step = {{(WIDTH-6){1'b0}}, skipped_in[6*n +: 6]};
                end else if (k == K_LOST_EVENTS) begin : lost_events
                    assign step = {{(WIDTH-1){1'b0}}, went_down[n]};
                end else if (k == K_FLUSH) begin : flushed
                    assign step = {{(WIDTH-11){1'b0}}, flushed_in[11*n +: 11]};
                end else begin : dropped
                    assign step = {{(WIDTH-1){1'b0}}, valid && code == CODE[2:0]};
                end

                // A visit takes the delta together with this cycle's step, so the delta restarts
                // from zero through the flip-flops' synchronous reset and needs no select.
                always @(posedge clk)
                    if (rst | move | taken)
                        delta <= {WIDTH{1'b0}};
                    else
                        delta <= grown[WIDTH-1:0];

                always @(posedge clk)
                    if (rst)
                        pending <= {WIDTH{1'b0}};
                    else if (move)
                        pending <= grown[WIDTH-1:0];

`ifndef SYNTHESIS
                always @(posedge clk)
                    if (!rst && grown[WIDTH])
                        $fatal(1, "counter_store: delta of port %0d counter %0d overflows %0d bits",
                               n, k, WIDTH);
`endif

                assign values[WIDEST*k +: WIDEST] = {{(WIDEST-WIDTH){1'b0}}, pass ? pending : delta};
                if (WIDTH >= 14) begin : wide_step
                    assign steps[14*k +: 14] = step[13:0];
                end else begin : narrow_step
                    assign steps[14*k +: 14] = {{(14-WIDTH){1'b0}}, step};
                end
            end

            // Select within the port by the one-hot sweep position
            reg [WIDEST-1:0] chosen;
            reg [13:0]       chosen_step;
            integer c;
            always @* begin
                chosen = {WIDEST{1'b0}};
                chosen_step = 14'd0;
                for (c = 0; c < COUNTERS; c = c + 1) begin
                    chosen = chosen | (values[WIDEST*c +: WIDEST] & {WIDEST{counter_select[c]}});
                    chosen_step = chosen_step | (steps[14*c +: 14] & {14{counter_select[c] & ~pass}});
                end
            end

            always @(posedge clk) begin
                port_value[n] <= chosen;
                port_step[n] <= chosen_step;
            end
        end
    endgenerate

    // VISIT PIPELINE
    // A visit is selected within each port first and across ports a cycle later, in step with the
    // totals RAM, which is read through its output register.

    reg              select_valid;
    reg  [6:0]       select_address;
    reg              select_snapshot, select_load, select_clear, select_last;

    reg              operand_valid;
    reg  [6:0]       operand_address;
    reg              operand_snapshot, operand_load, operand_clear, operand_last;
    reg  [WIDEST-1:0] operand;

    reg              low_valid;
    reg  [6:0]       low_address;
    reg              low_snapshot, low_load, low_clear, low_last;
    reg  [32:0]      low_sum;
    reg  [31:0]      high_total;

    reg              write_total;
    reg              write_snapshot;
    reg  [6:0]       write_address;
    reg  [63:0]      total_word;
    reg  [63:0]      snapshot_word;

    wire [63:0]      total_read;
    wire [6:0]       sweep_address = {sweep_port, sweep_counter};

    always @(posedge clk) begin
        select_address <= sweep_address;
        select_snapshot <= pass & pass_snapshot;
        select_load <= pass & pass_load;
        select_clear <= pass & pass_clear;
        select_last <= pass & (pass_left == 7'd1);

        operand <= port_value[select_address[6:4]] + {{(WIDEST-14){1'b0}}, port_step[select_address[6:4]]};
        operand_address <= select_address;
        operand_snapshot <= select_snapshot;
        operand_load <= select_load;
        operand_clear <= select_clear;
        operand_last <= select_last;

        low_sum <= {1'b0, total_read[31:0]} + {{(33-WIDEST){1'b0}}, operand};
        high_total <= total_read[63:32];
        low_address <= operand_address;
        low_snapshot <= operand_snapshot;
        low_load <= operand_load;
        low_clear <= operand_clear;
        low_last <= operand_last;

        write_address <= low_address;
        total_word <= low_load ? load_hold : {high_total + {31'd0, low_sum[32]}, low_sum[31:0]};
        snapshot_word <= low_clear ? 64'd0 : {high_total + {31'd0, low_sum[32]}, low_sum[31:0]};
    end

    always @(posedge clk)
        if (rst) begin
            select_valid <= 1'b0;
            operand_valid <= 1'b0;
            low_valid <= 1'b0;
            write_total <= 1'b0;
            write_snapshot <= 1'b0;
            last_written <= 1'b0;
            last_landed <= 1'b0;
        end else begin
            select_valid <= visit;
            operand_valid <= select_valid;
            low_valid <= operand_valid;
            write_total <= low_valid;
            write_snapshot <= low_valid & low_snapshot;
            last_written <= low_valid & low_last;
            last_landed <= last_written;
        end

    // BLOCK RAMS
    // Totals and snapshot copy, each a low-word and a high-word DP16KD in 512 x 36 mode

    counter_ram totals (
        .clk(clk), .write(write_total), .write_address(write_address), .write_data(total_word),
        .read_address(sweep_address), .read_data(total_read));

    counter_ram copy (
        .clk(clk), .write(write_snapshot), .write_address(write_address),
        .write_data(snapshot_word), .read_address(read_address), .read_data(read_data));

endmodule

// Two DP16KD in 512 x 36 pseudo-dual-port mode, the low word in one and the high word in the other.
// In 36-bit mode the word enters on {DIB, DIA} with byte enables on ADA[3:0] and leaves on
// {DOB, DOA}, and both REGMODE settings must be OUTREG for the read to come through the register.
module counter_ram (
    input  wire        clk,
    input  wire        write,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data
);

    wire [8:0] write_row = {2'b00, write_address};
    wire [8:0] read_row = {2'b00, read_address};

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : halves
            wire [35:0] din = {4'd0, write_data[32*half +: 32]};
            /* verilator lint_off UNUSEDSIGNAL */
            wire [35:0] dout;                    // [35:32] not used
            /* verilator lint_on UNUSEDSIGNAL */

            DP16KD #(
                .DATA_WIDTH_A(36),
                .DATA_WIDTH_B(36),
                .REGMODE_A("OUTREG"),
                .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"),
                .CSDECODE_A("0b000"),
                .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"),
                .WRITEMODE_B("NORMAL"),
                .GSR("DISABLED")
            ) ebr (
                .DIA0(din[0]), .DIA1(din[1]), .DIA2(din[2]), .DIA3(din[3]), .DIA4(din[4]),
                .DIA5(din[5]), .DIA6(din[6]), .DIA7(din[7]), .DIA8(din[8]), .DIA9(din[9]),
                .DIA10(din[10]), .DIA11(din[11]), .DIA12(din[12]), .DIA13(din[13]),
                .DIA14(din[14]), .DIA15(din[15]), .DIA16(din[16]), .DIA17(din[17]),
                .DIB0(din[18]), .DIB1(din[19]), .DIB2(din[20]), .DIB3(din[21]), .DIB4(din[22]),
                .DIB5(din[23]), .DIB6(din[24]), .DIB7(din[25]), .DIB8(din[26]), .DIB9(din[27]),
                .DIB10(din[28]), .DIB11(din[29]), .DIB12(din[30]), .DIB13(din[31]),
                .DIB14(din[32]), .DIB15(din[33]), .DIB16(din[34]), .DIB17(din[35]),
                .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
                .ADA5(write_row[0]), .ADA6(write_row[1]), .ADA7(write_row[2]), .ADA8(write_row[3]),
                .ADA9(write_row[4]), .ADA10(write_row[5]), .ADA11(write_row[6]),
                .ADA12(write_row[7]), .ADA13(write_row[8]),
                .CEA(write), .OCEA(1'b1), .CLKA(clk), .WEA(1'b1), .RSTA(1'b0),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
                .ADB5(read_row[0]), .ADB6(read_row[1]), .ADB7(read_row[2]), .ADB8(read_row[3]),
                .ADB9(read_row[4]), .ADB10(read_row[5]), .ADB11(read_row[6]),
                .ADB12(read_row[7]), .ADB13(read_row[8]),
                .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                .DOA0(dout[0]), .DOA1(dout[1]), .DOA2(dout[2]), .DOA3(dout[3]), .DOA4(dout[4]),
                .DOA5(dout[5]), .DOA6(dout[6]), .DOA7(dout[7]), .DOA8(dout[8]), .DOA9(dout[9]),
                .DOA10(dout[10]), .DOA11(dout[11]), .DOA12(dout[12]), .DOA13(dout[13]),
                .DOA14(dout[14]), .DOA15(dout[15]), .DOA16(dout[16]), .DOA17(dout[17]),
                .DOB0(dout[18]), .DOB1(dout[19]), .DOB2(dout[20]), .DOB3(dout[21]), .DOB4(dout[22]),
                .DOB5(dout[23]), .DOB6(dout[24]), .DOB7(dout[25]), .DOB8(dout[26]), .DOB9(dout[27]),
                .DOB10(dout[28]), .DOB11(dout[29]), .DOB12(dout[30]), .DOB13(dout[31]),
                .DOB14(dout[32]), .DOB15(dout[33]), .DOB16(dout[34]), .DOB17(dout[35])
            );

            assign read_data[32*half +: 32] = dout[31:0];
        end
    endgenerate

endmodule

`default_nettype wire
