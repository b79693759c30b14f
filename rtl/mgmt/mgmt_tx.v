// Management RGMII transmit MAC: preamble, padding, FCS and inter-frame gap.
`default_nettype none

module mgmt_tx #(
    parameter integer LATENCY = 3            // cycles from fetch_offset to fetch_data
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [10:0] length,               // frame bytes before padding and FCS
    output wire        busy,
    output reg         sent,

    output reg         fetch_valid,
    output reg  [10:0] fetch_offset,
    input  wire [7:0]  fetch_data,

    output reg  [3:0]  txd_rise,
    output reg  [3:0]  txd_fall,
    output reg         tx_ctl_rise,
    output reg         tx_ctl_fall
);

    localparam [10:0] MIN_DATA = 11'd60;
    localparam [3:0]  GAP_CYCLES = 4'd12;

    localparam [2:0] S_IDLE = 3'd0;
    localparam [2:0] S_PREAMBLE = 3'd1;
    localparam [2:0] S_DATA = 3'd2;
    localparam [2:0] S_FCS = 3'd3;
    localparam [2:0] S_GAP = 3'd4;

    function [31:0] crc_next;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 8; i = i + 1)
                c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
            crc_next = c;
        end
    endfunction

    reg  [2:0]  state;
    reg  [3:0]  count;
    reg  [10:0] frame_length;
    reg  [10:0] data_last;            // frame length padded to 60, less one
    reg  [10:0] data_index;
    reg         data_real;            // this cycle's byte is a frame byte, not padding
    reg  [31:0] crc;

    // The fetch runs LATENCY cycles ahead of the byte on the wire, so it starts in the preamble
    localparam [3:0] FETCH_START = 4'd7 - LATENCY[3:0];

    wire [7:0] data_byte = data_real ? fetch_data : 8'h00;
    wire [7:0] fcs_byte = ~crc[7:0];

    assign busy = state != S_IDLE;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state <= S_IDLE;
            count <= 4'd0;
            frame_length <= 11'd0;
            data_last <= 11'd0;
            data_index <= 11'd0;
            data_real <= 1'b0;
            fetch_valid <= 1'b0;
            fetch_offset <= 11'd0;
            crc <= 32'hFFFF_FFFF;
            sent <= 1'b0;
            txd_rise <= 4'd0;
            txd_fall <= 4'd0;
            tx_ctl_rise <= 1'b0;
            tx_ctl_fall <= 1'b0;
        end else begin
            sent <= 1'b0;

            // FETCH
            if (state == S_PREAMBLE && count == FETCH_START) begin
                fetch_valid <= 1'b1;
                fetch_offset <= 11'd0;
            end else if (fetch_valid) begin
                fetch_offset <= fetch_offset + 11'd1;
                if (fetch_offset == data_last)
                    fetch_valid <= 1'b0;
            end

            // WIRE
            case (state)
                S_IDLE: begin
                    {tx_ctl_rise, tx_ctl_fall} <= 2'b00;
                    {txd_fall, txd_rise} <= 8'h00;
                    if (start) begin
                        state <= S_PREAMBLE;
                        count <= 4'd0;
                        frame_length <= length;
                        data_last <= (length < MIN_DATA ? MIN_DATA : length) - 11'd1;
                    end
                end

                S_PREAMBLE: begin
                    {tx_ctl_rise, tx_ctl_fall} <= 2'b11;
                    {txd_fall, txd_rise} <= count == 4'd7 ? 8'hD5 : 8'h55;
                    count <= count + 4'd1;
                    crc <= 32'hFFFF_FFFF;
                    data_index <= 11'd0;
                    data_real <= frame_length != 11'd0;
                    if (count == 4'd7)
                        state <= S_DATA;
                end

                S_DATA: begin
                    {txd_fall, txd_rise} <= data_byte;
                    crc <= crc_next(crc, data_byte);
                    data_index <= data_index + 11'd1;
                    data_real <= data_index + 11'd1 < frame_length;
                    count <= 4'd0;
                    if (data_index == data_last)
                        state <= S_FCS;
                end

                S_FCS: begin
                    {txd_fall, txd_rise} <= fcs_byte;
                    crc <= {8'hFF, crc[31:8]};
                    count <= count + 4'd1;
                    if (count == 4'd3) begin
                        state <= S_GAP;
                        count <= 4'd0;
                        sent <= 1'b1;
                    end
                end

                S_GAP: begin
                    {tx_ctl_rise, tx_ctl_fall} <= 2'b00;
                    {txd_fall, txd_rise} <= 8'h00;
                    count <= count + 4'd1;
                    if (count == GAP_CYCLES - 4'd1)
                        state <= S_IDLE;
                end

                default:
                    state <= S_IDLE;
            endcase
        end

endmodule

`default_nettype wire
