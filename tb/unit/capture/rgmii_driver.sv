// Behavioural RGMII receive source, driving the IDDRX1F-side nibbles of one port.
`default_nettype none

module rgmii_driver (
    input  wire      rx_clk,
    output reg [3:0] rxd_rise,
    output reg [3:0] rxd_fall,
    output reg       ctl_rise,
    output reg       ctl_fall
);

    localparam BUFFER_SIZE = 16384;

    reg [7:0] buffer [0:BUFFER_SIZE-1];
    realtime  sfd_sample_time;      // rx_clk edge that samples the SFD at the port
    integer   bytes_sent;           // bytes after the SFD in the burst now being sent
    reg       sfd_pending = 1'b0;
    integer   header_error = -1;    // burst byte sent with RX_ER, the preamble's first 0 and the SFD last

    initial begin
        rxd_rise = 4'd0;
        rxd_fall = 4'd0;
        ctl_rise = 1'b0;
        ctl_fall = 1'b0;
        bytes_sent = 0;
    end

    // One byte a cycle, changed shortly after the edge as an IDDRX1F output would be
    task drive(input [7:0] data, input dv, input er);
        begin
            @(posedge rx_clk);
            if (sfd_pending) begin
                sfd_sample_time = $realtime;
                sfd_pending = 1'b0;
            end
            #0.5;
            {rxd_fall, rxd_rise} = data;
            ctl_rise = dv;
            ctl_fall = dv ^ er;
        end
    endtask

    task idle(input integer cycles);
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                drive(8'h00, 1'b0, 1'b0);
        end
    endtask

    // Preamble, SFD, then length bytes from the buffer (wrapping), RX_ER on byte error_index
    task send(input integer length, input integer preamble, input integer error_index);
        integer i;
        begin
            for (i = 0; i < preamble; i = i + 1)
                drive(8'h55, 1'b1, i == header_error);
            drive(8'hD5, 1'b1, preamble == header_error);
            sfd_pending = 1'b1;
            for (i = 0; i < length; i = i + 1) begin
                bytes_sent = i;
                drive(buffer[i % BUFFER_SIZE], 1'b1, i == error_index);
            end
            bytes_sent = length;
            drive(8'h00, 1'b0, 1'b0);
        end
    endtask

    // Preamble bytes alone, RX_ER on byte error_index, and RX_DV falls without an SFD
    task burst(input integer length, input integer error_index);
        integer i;
        begin
            for (i = 0; i < length; i = i + 1)
                drive(8'h55, 1'b1, i == error_index);
            drive(8'h00, 1'b0, 1'b0);
        end
    endtask

endmodule

`default_nettype wire
