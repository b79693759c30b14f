// Behavioural stand-in for the histogram unit, with its ports, for the cell testbenches.
`default_nettype none
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */

module hist_unit (
    input  wire          clk,
    input  wire          rst,

    input  wire [7:0]    event_valid,
    input  wire [7:0]    event_interval_valid,
    input  wire [8*8-1:0] event_length_bin,
    input  wire [8*8-1:0] event_interval_bin,

    input  wire          freeze,
    input  wire          rewrite,
    input  wire [34:0]   rewrite_value,
    output reg           busy,
    output reg           ready,

    input  wire          lb_req,
    input  wire          lb_we,
    input  wire [11:0]   lb_addr,
    input  wire [31:0]   lb_wdata,
    output reg  [31:0]   lb_rdata
);

    // Bins change at once, with none of the lazy sweep. Busy lasts BUSY_CYCLES from the cycle after
    // a strobe, and ready rises CLEAR_CYCLES after the reset.
    parameter BUSY_CYCLES = 300;
    parameter CLEAR_CYCLES = 512;

    reg [34:0] live [0:15][0:255];
    reg [34:0] frozen [0:15][0:255];
    reg [3:0]  select;
    reg [31:0] missed;
    integer    busy_left;
    integer    clear_left;
    integer    h, b;

    reg [31:0] answer [0:3];

    // Probes for the testbench
    integer    strobes = 0;
    integer    events_taken = 0;
    integer    strobe_while_busy = 0;

    always @(posedge clk) begin
        if (rst) begin
            for (h = 0; h < 16; h = h + 1)
                for (b = 0; b < 256; b = b + 1) begin
                    live[h][b] = 35'd0;
                    frozen[h][b] = 35'd0;
                end
            select <= 4'd0;
            missed <= 32'd0;
            busy <= 1'b0;
            ready <= 1'b0;
            busy_left = 0;
            clear_left = CLEAR_CYCLES;
        end else begin
            // BOUNDARY BEFORE THIS CYCLE'S EVENTS
            if (freeze | rewrite) begin
                strobes = strobes + 1;
                if (busy)
                    strobe_while_busy = strobe_while_busy + 1;
                busy_left = BUSY_CYCLES;
            end
            if (freeze)
                for (h = 0; h < 16; h = h + 1)
                    for (b = 0; b < 256; b = b + 1)
                        frozen[h][b] = live[h][b];
            if (rewrite)
                for (h = 0; h < 16; h = h + 1)
                    for (b = 0; b < 256; b = b + 1)
                        live[h][b] = rewrite_value;

            // EVENTS
            for (h = 0; h < 8; h = h + 1)
                if (event_valid[h]) begin
                    if (clear_left != 0) begin
                        missed <= missed + 1;
                    end else begin
                        events_taken = events_taken + 1;
                        if (live[2*h][event_length_bin[8*h +: 8]] != {35{1'b1}})
                            live[2*h][event_length_bin[8*h +: 8]] = live[2*h][event_length_bin[8*h +: 8]] + 1;
                        if (event_interval_valid[h]
                            && live[2*h+1][event_interval_bin[8*h +: 8]] != {35{1'b1}})
                            live[2*h+1][event_interval_bin[8*h +: 8]] = live[2*h+1][event_interval_bin[8*h +: 8]] + 1;
                    end
                end

            busy <= busy_left != 0;
            if (busy_left != 0)
                busy_left = busy_left - 1;
            if (clear_left != 0)
                clear_left = clear_left - 1;
            ready <= clear_left == 0;

            // LOCAL BUS, answered four cycles after lb_req
            if (lb_req & lb_we & (lb_addr == 12'h000))
                select <= lb_wdata[3:0];
            answer[1] <= answer[0];
            answer[2] <= answer[1];
            lb_rdata <= answer[2];
            if (lb_req & ~lb_we)
                case (lb_addr)
                    12'h000: answer[0] <= {28'd0, select};
                    12'h008: answer[0] <= {31'd0, busy};
                    12'h00C: answer[0] <= missed;
                    12'h010: answer[0] <= 32'h4849_0001;
                    default: answer[0] <= !lb_addr[11] ? 32'd0
                                        : lb_addr[2] ? {29'd0, frozen[select][lb_addr[10:3]][34:32]}
                                        : frozen[select][lb_addr[10:3]][31:0];
                endcase
            else
                answer[0] <= 32'hDEAD_BEEF;
        end
    end

endmodule

`default_nettype wire
