// Frame slot of 2,048 bytes in one DP16KD, read through its output register.
`default_nettype none

module mgmt_net_slot (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [10:0] write_address,
    input  wire [7:0]  write_data,
    input  wire [10:0] read_address,
    output wire [7:0]  read_data
);

    /* verilator lint_off UNUSEDSIGNAL */
    wire dout_parity;                   // the ninth bit of the 2,048 x 9 mode
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off PINMISSING */
    DP16KD #(
        .DATA_WIDTH_A(9),
        .DATA_WIDTH_B(9),
        .REGMODE_A("NOREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
    ) ebr (
        .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]),
        .DIA4(write_data[4]), .DIA5(write_data[5]), .DIA6(write_data[6]), .DIA7(write_data[7]),
        .DIA8(1'b0), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0), .DIA13(1'b0),
        .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
        .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0),
        .ADA3(write_address[0]), .ADA4(write_address[1]), .ADA5(write_address[2]),
        .ADA6(write_address[3]), .ADA7(write_address[4]), .ADA8(write_address[5]),
        .ADA9(write_address[6]), .ADA10(write_address[7]), .ADA11(write_address[8]),
        .ADA12(write_address[9]), .ADA13(write_address[10]),
        .CEA(write_enable), .OCEA(1'b1), .CLKA(clk), .WEA(1'b1), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
        .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
        .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
        .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0),
        .ADB3(read_address[0]), .ADB4(read_address[1]), .ADB5(read_address[2]),
        .ADB6(read_address[3]), .ADB7(read_address[4]), .ADB8(read_address[5]),
        .ADB9(read_address[6]), .ADB10(read_address[7]), .ADB11(read_address[8]),
        .ADB12(read_address[9]), .ADB13(read_address[10]),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .DOB0(read_data[0]), .DOB1(read_data[1]), .DOB2(read_data[2]), .DOB3(read_data[3]),
        .DOB4(read_data[4]), .DOB5(read_data[5]), .DOB6(read_data[6]), .DOB7(read_data[7]),
        .DOB8(dout_parity)
    );
    /* verilator lint_on PINMISSING */

endmodule

`default_nettype wire
