// Quad SPI step engine for the configuration flash, one serial clock every four ref_clk cycles.
`default_nettype none

module flash_spi (
    input  wire       ref_clk,
    input  wire       ref_rst,

    input  wire       step_valid,
    input  wire [2:0] step_kind,
    input  wire [7:0] step_byte,
    output wire       step_ready,
    output wire       running,

    output reg        rx_valid,
    output reg  [7:0] rx_byte,

    output reg        flash_clk,
    output reg        flash_cs_n,
    output reg  [3:0] flash_dq_out,
    output reg  [3:0] flash_dq_drive,
    input  wire [3:0] flash_dq_in
);

    localparam [2:0] STEP_SEND     = 3'd0;  // one byte out on DQ0, 8 clocks
    localparam [2:0] STEP_RECEIVE  = 3'd1;  // one byte in on DQ1, 8 clocks
    localparam [2:0] STEP_QUAD     = 3'd2;  // one byte in on DQ[3:0], 2 clocks
    localparam [2:0] STEP_DUMMY    = 3'd3;  // 8 clocks with every line released
    localparam [2:0] STEP_DESELECT = 3'd4;  // chip select high for 4 slots, no clock

    // SLOT TIMING
    // A slot is four ref_clk cycles. The clock is low in phases 0 and 1 and high in phases 2 and 3.
    // Outputs change with the falling edge at the start of a slot, and the input is sampled on the
    // ref_clk edge that ends the slot, which also launches the next falling edge. The flash drives
    // a bit from one falling edge until at least the next, so this late sample gains the whole
    // clock low time for the USRMCLK and pad delays.
    reg       active;
    reg [1:0] phase;
    reg [2:0] slots_left;
    reg [2:0] kind;
    reg [6:0] tx_shift;                 // bits still to send after DQ0
    reg [6:0] rx_shift;
    reg       last_slot;                // phase 3 of the last slot, registered from phase 2

    wire slot_end = active && phase == 2'd3;
    wire clocked = kind != STEP_DESELECT;

    assign step_ready = !active || last_slot;
    assign running = active;

    wire take = step_valid && step_ready;

    function [2:0] slot_count;
        input [2:0] step;
        case (step)
            STEP_QUAD:     slot_count = 3'd1;
            STEP_DESELECT: slot_count = 3'd3;
            STEP_DUMMY:    slot_count = 3'd7;
            default:       slot_count = 3'd7;
        endcase
    endfunction

    // SEQUENCE
    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            active <= 1'b0;
            phase <= 2'd0;
            slots_left <= 3'd0;
            kind <= STEP_DESELECT;
            tx_shift <= 7'd0;
            flash_clk <= 1'b0;
            flash_cs_n <= 1'b1;
            flash_dq_out <= 4'b0000;
            flash_dq_drive <= 4'b0000;
            last_slot <= 1'b0;
        end else begin
            if (active)
                phase <= phase + 2'd1;

            // A step can be taken only when idle or in this phase, so phase 2 is never cut short.
            last_slot <= active && phase == 2'd2 && slots_left == 3'd0;

            if (active && phase == 2'd1 && clocked)
                flash_clk <= 1'b1;
            if (slot_end)
                flash_clk <= 1'b0;

            if (slot_end && slots_left != 3'd0) begin
                slots_left <= slots_left - 3'd1;
                tx_shift <= {tx_shift[5:0], 1'b0};
                flash_dq_out[0] <= tx_shift[6];
            end

            if (last_slot)
                active <= 1'b0;

            // Single-bit steps hold WP# and HOLD# high, and DQ0 stays driven while receiving.
            if (take) begin
                active <= 1'b1;
                phase <= 2'd0;
                kind <= step_kind;
                slots_left <= slot_count(step_kind);
                tx_shift <= step_byte[6:0];
                flash_cs_n <= step_kind == STEP_DESELECT;
                flash_dq_out <= {3'b110, step_byte[7]};
                case (step_kind)
                    STEP_SEND, STEP_RECEIVE: flash_dq_drive <= 4'b1101;
                    default:                 flash_dq_drive <= 4'b0000;
                endcase
            end else if (last_slot) begin
                flash_dq_out <= {3'b110, 1'b0};
            end
        end

    // RECEIVE
    wire [7:0] rx_next = kind == STEP_QUAD ? {rx_shift[3:0], flash_dq_in}
                                           : {rx_shift[6:0], flash_dq_in[1]};

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            rx_shift <= 7'd0;
            rx_valid <= 1'b0;
            rx_byte <= 8'd0;
        end else begin
            rx_valid <= last_slot && (kind == STEP_RECEIVE || kind == STEP_QUAD);
            if (slot_end && (kind == STEP_RECEIVE || kind == STEP_QUAD))
                rx_shift <= rx_next[6:0];
            if (last_slot)
                rx_byte <= rx_next;
        end

endmodule

`default_nettype wire
