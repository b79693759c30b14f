// Change log of the controller's bus answer, flash pins and inputs, bound into flash_ctrl.
module pin_trace (
    input wire        ref_clk,
    input wire        ref_rst,
    input wire        lb_req,
    input wire        lb_we,
    input wire [11:0] lb_addr,
    input wire [31:0] lb_wdata,
    input wire [31:0] lb_rdata,
    input wire        flash_clk,
    input wire        flash_cs_n,
    input wire [3:0]  flash_dq_out,
    input wire [3:0]  flash_dq_drive,
    input wire        programn
);

    integer          handle;
    longint unsigned cycle = 0;
    logic [42:0]     last_answer;
    logic [46:0]     last_stimulus;
    realtime         stimulus_change = -1.0;
    realtime         last_edge = -2.0;

    wire [42:0] answer = {lb_rdata, flash_clk, flash_cs_n, flash_dq_out, flash_dq_drive, programn};
    wire [46:0] stimulus = {ref_rst, lb_req, lb_we, lb_addr, lb_wdata};

    initial handle = $fopen("trace.log", "w");

    // One line per change, as sampled by the controller's own edge. The testbench ends through the
    // C library's exit, which skips final blocks but flushes the file.
    always @(posedge ref_clk) begin
        last_edge = $realtime;
        if (cycle == 0 || answer !== last_answer)
            $fwrite(handle, "O %0d %h\n", cycle, answer);
        if (cycle == 0 || stimulus !== last_stimulus)
            $fwrite(handle, "I %0d %h\n", cycle, stimulus);
        last_answer <= answer;
        last_stimulus <= stimulus;
        cycle <= cycle + 1;
    end

    // EDGE RACE
    // An input that changes at the time of a rising edge can be taken on that edge or the next,
    // depending on the simulator's order, so each one is logged. Both times are settled by the
    // falling edge. The watch is a process of its own on the ports, because Verilator ran an
    // always block that only records the time, as it runs a continuous assignment, late in the
    // time step, and it missed every change at an edge.
    initial
        forever begin
            @(ref_rst or lb_req or lb_we or lb_addr or lb_wdata);
            stimulus_change = $realtime;
        end

    always @(negedge ref_clk)
        if (stimulus_change == last_edge)
            $fwrite(handle, "E %0d\n", cycle - 1);

endmodule

bind flash_ctrl pin_trace trace (.*);
