// Hash of the controller's bus answer and flash pins, cycle by cycle, bound into flash_ctrl.
module pin_trace (
    input wire        ref_clk,
    input wire [31:0] lb_rdata,
    input wire        flash_clk,
    input wire        flash_cs_n,
    input wire [3:0]  flash_dq_out,
    input wire [3:0]  flash_dq_drive,
    input wire        programn
);

    integer handle;
    longint unsigned cycle = 0;
    longint unsigned changes = 0;
    longint unsigned hash = 64'hCBF2_9CE4_8422_2325;
    logic [44:0] last = '0;

    wire [44:0] now = {lb_rdata, flash_clk, flash_cs_n, flash_dq_out, flash_dq_drive, programn};

    initial handle = $fopen("pins.sum", "w");

    // FNV-1a over the cycle number and value of every change. The testbench ends through the C
    // library's exit, which skips final blocks, so the line is rewritten in place at every change
    // and left to the library's flush. A file of its own keeps the log's summary line last.
    always @(posedge ref_clk) begin
        cycle <= cycle + 1;
        if (now !== last) begin
            hash = (hash ^ cycle) * 64'h0000_0100_0000_01B3;
            hash = (hash ^ {19'd0, now}) * 64'h0000_0100_0000_01B3;
            changes = changes + 1;
            void'($fseek(handle, 0, 0));
            $fwrite(handle, "%20d changes, last in cycle %20d, hash %h\n", changes, cycle, hash);
        end
        last <= now;
    end

endmodule

bind flash_ctrl pin_trace trace (.*);
