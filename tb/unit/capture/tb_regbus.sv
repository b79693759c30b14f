// Testbench for regbus and reg_bridge with far-domain and local register files, resets and time-outs.
`timescale 1ns/1ps
`default_nettype none

module far_target #(
    parameter [3:0] TAG = 4'h1,
    parameter LATENCY = 1               // cycles from lb_req to the answer on lb_rdata
) (
    input  wire        clk,
    input  wire        lb_req,
    input  wire        lb_we,
    input  wire [11:0] lb_addr,
    input  wire [31:0] lb_wdata,
    output reg  [31:0] lb_rdata
);
    localparam [31:0] POISON = 32'hDEAD_BEEF;

    reg [31:0] mem [0:1023];
    integer    writes = 0;
    integer    reads = 0;
    reg [11:0] last_write_addr;
    reg [31:0] last_write_data;
    reg [31:0] answer;
    integer    wait_cycles = 0;
    integer i;
    initial begin
        for (i = 0; i < 1024; i = i + 1)
            mem[i] = {TAG, 8'h00, i[19:0]};
        lb_rdata = 32'd0;
    end

    // A slow target shows the poison word until its answer, so an early sample reads it
    always @(posedge clk)
        if (lb_req) begin
            if (lb_we) begin
                mem[lb_addr[11:2]] <= lb_wdata;
                writes = writes + 1;
                last_write_addr = lb_addr;
                last_write_data = lb_wdata;
            end else begin
                if (LATENCY == 1)
                    lb_rdata <= mem[lb_addr[11:2]];
                else begin
                    lb_rdata <= POISON;
                    answer <= mem[lb_addr[11:2]];
                    wait_cycles = LATENCY - 1;
                end
                reads = reads + 1;
            end
        end else if (wait_cycles != 0) begin
            if (wait_cycles == 1)
                lb_rdata <= answer;
            wait_cycles = wait_cycles - 1;
        end
endmodule

module tb_regbus;

    // CLOCKS
    reg ref_clk = 1'b0;
    reg cell_clk = 1'b0;
    reg link_clk = 1'b0;
    reg cell_running = 1'b1;
    always #4 ref_clk = ~ref_clk;
    always #5.5555 if (cell_running) cell_clk = ~cell_clk;
    always #3.3333 link_clk = ~link_clk;

    // DUT
    reg         ref_rst = 1'b1;
    reg         cell_rst = 1'b1;
    reg         link_rst = 1'b1;
    reg         cell_ready = 1'b0;
    reg         link_ready = 1'b0;

    // Resets and ready levels set after a clock edge change DRIVE_DELAY after it, as from a
    // register. Verilator lets a process woken by the edge change them before the flip-flops of
    // that edge have sampled them.
    localparam realtime DRIVE_DELAY = 1ns;

    reg         rb_req = 1'b0;
    reg         rb_we = 1'b0;
    reg  [15:0] rb_addr = 16'd0;
    reg  [31:0] rb_wdata = 32'd0;
    wire        rb_ack, rb_err;
    wire [31:0] rb_rdata;

    wire        time_lb_req, time_lb_we;
    wire [11:0] time_lb_addr;
    wire [31:0] time_lb_wdata, time_lb_rdata;
    wire [63:0] time_hold, time_now;
    wire        time_toggle;
    wire        delay_lb_req, delay_lb_we;
    wire [11:0] delay_lb_addr;
    wire [31:0] delay_lb_wdata, delay_lb_rdata;
    wire        mgmt_lb_req, mgmt_lb_we, flash_lb_req, flash_lb_we;
    wire [11:0] mgmt_lb_addr, flash_lb_addr;
    wire [31:0] mgmt_lb_wdata, flash_lb_wdata, mgmt_lb_rdata, flash_lb_rdata;
    wire        cell_lb_req, cell_lb_we, link_lb_req, link_lb_we;
    wire [11:0] cell_lb_addr, link_lb_addr;
    wire [31:0] cell_lb_wdata, link_lb_wdata, cell_lb_rdata, link_lb_rdata;
    wire        hist_lb_req, hist_lb_we;
    wire [11:0] hist_lb_addr;
    wire [31:0] hist_lb_wdata, hist_lb_rdata;

    regbus dut (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr),
        .rb_wdata(rb_wdata), .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .time_lb_req(time_lb_req), .time_lb_we(time_lb_we), .time_lb_addr(time_lb_addr),
        .time_lb_wdata(time_lb_wdata), .time_lb_rdata(time_lb_rdata),
        .delay_lb_req(delay_lb_req), .delay_lb_we(delay_lb_we), .delay_lb_addr(delay_lb_addr),
        .delay_lb_wdata(delay_lb_wdata), .delay_lb_rdata(delay_lb_rdata),
        .mgmt_lb_req(mgmt_lb_req), .mgmt_lb_we(mgmt_lb_we), .mgmt_lb_addr(mgmt_lb_addr),
        .mgmt_lb_wdata(mgmt_lb_wdata), .mgmt_lb_rdata(mgmt_lb_rdata),
        .flash_lb_req(flash_lb_req), .flash_lb_we(flash_lb_we), .flash_lb_addr(flash_lb_addr),
        .flash_lb_wdata(flash_lb_wdata), .flash_lb_rdata(flash_lb_rdata),
        .cell_clk(cell_clk), .cell_rst(cell_rst), .cell_ready(cell_ready), .cell_lb_req(cell_lb_req),
        .cell_lb_we(cell_lb_we), .cell_lb_addr(cell_lb_addr), .cell_lb_wdata(cell_lb_wdata),
        .cell_lb_rdata(cell_lb_rdata),
        .hist_ready(cell_ready), .hist_lb_req(hist_lb_req), .hist_lb_we(hist_lb_we),
        .hist_lb_addr(hist_lb_addr), .hist_lb_wdata(hist_lb_wdata), .hist_lb_rdata(hist_lb_rdata),
        .link_clk(link_clk), .link_rst(link_rst), .link_ready(link_ready), .link_lb_req(link_lb_req),
        .link_lb_we(link_lb_we), .link_lb_addr(link_lb_addr), .link_lb_wdata(link_lb_wdata),
        .link_lb_rdata(link_lb_rdata));

    time_base time_base (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .pps_in(1'b0), .time_hold(time_hold), .time_toggle(time_toggle),
        .time_now(time_now), .lb_req(time_lb_req), .lb_we(time_lb_we), .lb_addr(time_lb_addr),
        .lb_wdata(time_lb_wdata), .lb_rdata(time_lb_rdata));

    far_target #(.TAG(4'h1), .LATENCY(3)) cell_target (.clk(cell_clk), .lb_req(cell_lb_req),
        .lb_we(cell_lb_we), .lb_addr(cell_lb_addr), .lb_wdata(cell_lb_wdata), .lb_rdata(cell_lb_rdata));
    far_target #(.TAG(4'h0), .LATENCY(2)) delay_target (.clk(ref_clk), .lb_req(delay_lb_req), .lb_we(delay_lb_we),
        .lb_addr(delay_lb_addr), .lb_wdata(delay_lb_wdata), .lb_rdata(delay_lb_rdata));
    far_target #(.TAG(4'h3), .LATENCY(2)) mgmt_target (.clk(ref_clk), .lb_req(mgmt_lb_req), .lb_we(mgmt_lb_we),
        .lb_addr(mgmt_lb_addr), .lb_wdata(mgmt_lb_wdata), .lb_rdata(mgmt_lb_rdata));
    far_target #(.TAG(4'h4), .LATENCY(2)) flash_target (.clk(ref_clk), .lb_req(flash_lb_req), .lb_we(flash_lb_we),
        .lb_addr(flash_lb_addr), .lb_wdata(flash_lb_wdata), .lb_rdata(flash_lb_rdata));
    far_target #(.TAG(4'h5), .LATENCY(4)) hist_target (.clk(cell_clk), .lb_req(hist_lb_req),
        .lb_we(hist_lb_we), .lb_addr(hist_lb_addr), .lb_wdata(hist_lb_wdata), .lb_rdata(hist_lb_rdata));
    far_target #(.TAG(4'h2)) link_target (.clk(link_clk), .lb_req(link_lb_req), .lb_we(link_lb_we),
        .lb_addr(link_lb_addr), .lb_wdata(link_lb_wdata), .lb_rdata(link_lb_rdata));

    // CHECK BOOKKEEPING
    localparam NCHECK = 26;
    localparam C_LOCAL = 0, C_UNMAPPED = 1, C_TIME = 2, C_FAR = 3, C_RESET_ERROR = 4,
               C_NOT_READY = 5, C_TIMEOUT = 6, C_STUCK = 7, C_WRITE_DONE = 8, C_ONE_ACK = 9,
               C_FIRST_CYCLE = 10, C_UNIT_RESET = 11, C_NO_STRAY = 12, C_UNIT_MAPPED = 13,
               C_UNIT_UNMAPPED = 14, C_PPS_MAPPED = 15, C_UPPER_TARGETS = 16, C_CELL_POISON = 17,
               C_CELL_SAMPLE = 18, C_IDENTITY = 19, C_DELAY = 20, C_ACK_TABLE = 21, C_UNIT_POISON = 22,
               C_UNIT_SPACING = 23, C_SWEEP_UNMAPPED = 24, C_SWEEP_UNCHANGED = 25;
    integer runs [0:NCHECK-1];
    integer errors [0:NCHECK-1];
    string check_name [0:NCHECK-1];
    integer k;
    initial begin
        for (k = 0; k < NCHECK; k = k + 1) begin
            runs[k] = 0;
            errors[k] = 0;
        end
        check_name[C_LOCAL] = "ID and SCRATCH";
        check_name[C_UNMAPPED] = "unmapped reads zero with rb_err";
        check_name[C_TIME] = "TIME_SEC and latched TIME_NS";
        check_name[C_FAR] = "far reads and writes";
        check_name[C_RESET_ERROR] = "far domain in reset answers rb_err at once";
        check_name[C_NOT_READY] = "far domain not ready answers rb_err at once";
        check_name[C_TIMEOUT] = "time-out after 1,024 ref_clk cycles";
        check_name[C_STUCK] = "errors after a time-out until the late ack";
        check_name[C_WRITE_DONE] = "no write reported done unless done";
        check_name[C_ONE_ACK] = "one ack a request, none without";
        check_name[C_FIRST_CYCLE] = "access in first cycle after a reset";
        check_name[C_UNIT_RESET] = "unit reset clears the time-out state";
        check_name[C_NO_STRAY] = "no far access from a refused request";
        check_name[C_UNIT_MAPPED] = "targets 3 and 4 mapped: answer in cycle 5, no rb_err";
        check_name[C_UNIT_UNMAPPED] = "targets 3 and 4 unmapped: rb_err, no access";
        check_name[C_PPS_MAPPED] = "PPS registers mapped in target 0";
        check_name[C_UPPER_TARGETS] = "targets 6 to 15 answer rb_err";
        check_name[C_CELL_POISON] = "cell reads never return the word before the third cycle";
        check_name[C_CELL_SAMPLE] = "cell bridge takes lb_rdata in the third cycle after lb_req";
        check_name[C_IDENTITY] = "RELEASE and COMMIT defaults in cycle 3";
        check_name[C_DELAY] = "RX_DELAY offsets reach the delay bus, answer in cycle 5";
        check_name[C_ACK_TABLE] = "every kind of access acknowledged in its table cycles";
        check_name[C_UNIT_POISON] = "unit reads never return the word before the second cycle";
        check_name[C_UNIT_SPACING] = "at least five idle cycles between two lb_req of one unit";
        check_name[C_SWEEP_UNMAPPED] = "targets 0 to 5, offsets 0 to 16'h0FC not in the map: zero, rb_err, no access";
        check_name[C_SWEEP_UNCHANGED] = "writes to those offsets leave every mapped register of the target alone";
    end

    task check(input integer id, input bit ok, input string what);
        begin
            runs[id] = runs[id] + 1;
            if (!ok) begin
                errors[id] = errors[id] + 1;
                if (errors[id] <= 5)
                    $display("ERROR at %.1f ns: %0s: %0s", $realtime, check_name[id], what);
            end
        end
    endtask

    // MASTER
    // Driven and sampled on the falling edge, so nothing races the DUT's own edge, except that the
    // request falls just after the edge that ends the ack cycle.
    reg  [31:0] read_data;
    reg         read_err;
    integer     latency;
    integer     accesses = 0;
    integer     ack_cycles = 0;

    task access(input bit we, input [15:0] addr, input [31:0] wdata);
        begin
            @(negedge ref_clk);
            rb_req = 1'b1;
            rb_we = we;
            rb_addr = addr;
            rb_wdata = wdata;
            latency = 0;
            @(negedge ref_clk);
            while (!rb_ack) begin
                latency = latency + 1;
                @(negedge ref_clk);
            end
            read_data = rb_rdata;
            read_err = rb_err;
            // Held through the edge that ends the ack cycle, as the command engine holds it
            @(posedge ref_clk);
            #1;
            rb_req = 1'b0;
            accesses = accesses + 1;
        end
    endtask

    always @(negedge ref_clk) begin
        #1;
        if (rb_ack)
            ack_cycles = ack_cycles + 1;
    end

    // ACK CYCLE TABLE
    // The cycle of rb_ack for each row of the register bus timing table, counting the first
    // cycle of rb_req as 0, against the table's range
    localparam NROW = 9;
    localparam R_IDENTITY = 0, R_UNMAPPED = 1, R_TIME = 2, R_DELAY = 3, R_UNIT = 4, R_REFUSED = 5,
               R_CELL = 6, R_LINK = 7, R_TIMEOUT = 8;
    integer row_min [0:NROW-1];
    integer row_max [0:NROW-1];
    integer row_count [0:NROW-1];
    integer row_low [0:NROW-1];
    integer row_high [0:NROW-1];
    string  row_name [0:NROW-1];
    initial begin
        for (k = 0; k < NROW; k = k + 1) begin
            row_min[k] = 1 << 30;
            row_max[k] = -1;
            row_count[k] = 0;
        end
        row_name[R_IDENTITY] = "ID, SCRATCH, RELEASE, COMMIT";    row_low[R_IDENTITY] = 3;  row_high[R_IDENTITY] = 3;
        row_name[R_UNMAPPED] = "unmapped address";                row_low[R_UNMAPPED] = 3;  row_high[R_UNMAPPED] = 3;
        row_name[R_TIME] = "time base registers";                 row_low[R_TIME] = 5;      row_high[R_TIME] = 5;
        row_name[R_DELAY] = "RX_DELAY";                           row_low[R_DELAY] = 5;     row_high[R_DELAY] = 5;
        row_name[R_UNIT] = "mapped offsets of targets 3 and 4";   row_low[R_UNIT] = 5;      row_high[R_UNIT] = 5;
        row_name[R_REFUSED] = "refused by a bridge";              row_low[R_REFUSED] = 2;   row_high[R_REFUSED] = 2;
        row_name[R_CELL] = "cell register";                       row_low[R_CELL] = 16;     row_high[R_CELL] = 17;
        row_name[R_LINK] = "link register";                       row_low[R_LINK] = 10;     row_high[R_LINK] = 11;
        row_name[R_TIMEOUT] = "no acknowledge (time-out)";        row_low[R_TIMEOUT] = 1025; row_high[R_TIMEOUT] = 1026;
    end

    task row(input integer id);
        begin
            row_count[id] = row_count[id] + 1;
            if (latency + 1 < row_min[id])
                row_min[id] = latency + 1;
            if (latency + 1 > row_max[id])
                row_max[id] = latency + 1;
        end
    endtask

    // UNIT READ TIMING
    // A reference unit model shows the poison word until its answer, and the bus must take the
    // answer, never the poison. lb_req of one unit is also timed against the one before it.
    integer unit_spacing_min [0:2];
    integer unit_since [0:2];
    initial
        for (k = 0; k < 3; k = k + 1) begin
            unit_spacing_min[k] = 1 << 30;
            unit_since[k] = -1;
        end

    always @(negedge ref_clk) begin
        if (dut.local_ack && dut.local_unit && !dut.local_write)
            check(C_UNIT_POISON, dut.local_rdata != 32'hDEAD_BEEF,
                  $sformatf("poison word read from source %0d", dut.local_source));
        for (k = 0; k < 3; k = k + 1) begin
            if (unit_since[k] >= 0)
                unit_since[k] = unit_since[k] + 1;
            if (k == 0 ? delay_lb_req : k == 1 ? mgmt_lb_req : flash_lb_req) begin
                if (unit_since[k] > 0 && unit_since[k] < unit_spacing_min[k])
                    unit_spacing_min[k] = unit_since[k];
                unit_since[k] = 0;
            end
        end
    end

    // CELL READ TIMING
    // The bridge's acknowledge toggle flips on the edge where it takes lb_rdata, the edge that ends
    // the third cycle after lb_req. This block sees the flip one edge later.
    integer cell_read_age = -1;
    integer cell_request_age = -1;
    integer cell_spacing_min = 1 << 30;
    reg     cell_ack_before = 1'b0;

    always @(posedge cell_clk) begin
        if (cell_rst || dut.cell_bridge.near_reset_seen)
            cell_read_age = -1;
        else if (dut.cell_bridge.far_ack_toggle != cell_ack_before && cell_read_age >= 0) begin
            check(C_CELL_SAMPLE, cell_read_age == 3,
                  $sformatf("lb_rdata taken in cycle %0d after lb_req", cell_read_age));
            cell_read_age = -1;
        end
        if (cell_read_age >= 0)
            cell_read_age = cell_read_age + 1;
        if (cell_request_age >= 0)
            cell_request_age = cell_request_age + 1;
        if (cell_lb_req) begin
            if (cell_request_age > 0 && cell_request_age < cell_spacing_min)
                cell_spacing_min = cell_request_age;
            cell_request_age = 0;
            if (!cell_lb_we)
                cell_read_age = 0;
        end
        cell_ack_before = dut.cell_bridge.far_ack_toggle;
    end

    task access_far_write(input bit link, input [11:0] offset, input [31:0] data);
        integer writes_before;
        bit done;
        begin
            writes_before = link ? link_target.writes : cell_target.writes;
            access(1'b1, {link ? 4'h2 : 4'h1, offset}, data);
            done = (link ? link_target.writes : cell_target.writes) == writes_before + 1
                   && (link ? link_target.last_write_data : cell_target.last_write_data) == data
                   && (link ? link_target.last_write_addr : cell_target.last_write_addr) == offset;
            check(C_WRITE_DONE, read_err || done, $sformatf("write to %h reported done but not done", offset));
        end
    endtask

    // One write and one read of a target 3 or 4 offset, with the answer cycle measured
    integer unit_reads, unit_writes, write_cycle, read_cycle;
    reg [31:0] unit_value;

    task unit_access(input [3:0] target, input [11:0] unit_offset, input bit mapped);
        begin
            unit_reads = mgmt_target.reads + flash_target.reads;
            unit_writes = mgmt_target.writes + flash_target.writes;
            unit_value = $urandom;
            access(1'b1, {target, unit_offset}, unit_value);
            write_cycle = latency + 1;
            row(mapped ? R_UNIT : R_UNMAPPED);
            if (mapped) begin
                check(C_UNIT_MAPPED, !read_err && write_cycle == 5 && mgmt_target.writes + flash_target.writes == unit_writes + 1
                      && (target == 4'd3 ? mgmt_target.last_write_addr == unit_offset && mgmt_target.last_write_data == unit_value
                                         : flash_target.last_write_addr == unit_offset && flash_target.last_write_data == unit_value),
                      $sformatf("write %h: err %b in cycle %0d", {target, unit_offset}, read_err, write_cycle));
                access(1'b0, {target, unit_offset}, 0);
                read_cycle = latency + 1;
                row(R_UNIT);
                check(C_UNIT_MAPPED, !read_err && read_cycle == 5 && read_data == unit_value
                      && mgmt_target.reads + flash_target.reads == unit_reads + 1,
                      $sformatf("read %h: %h, err %b in cycle %0d", {target, unit_offset}, read_data, read_err, read_cycle));
            end else begin
                access(1'b0, {target, unit_offset}, 0);
                read_cycle = latency + 1;
                row(R_UNMAPPED);
                check(C_UNIT_UNMAPPED, read_err && read_data == 0 && write_cycle == 3 && read_cycle == 3
                      && mgmt_target.reads + flash_target.reads == unit_reads
                      && mgmt_target.writes + flash_target.writes == unit_writes,
                      $sformatf("%h: err %b, data %h, cycles %0d and %0d", {target, unit_offset}, read_err, read_data,
                                write_cycle, read_cycle));
            end
        end
    endtask

    // UNMAPPED SWEEP
    // The map of every target as the register tables give it, word offsets only
    function automatic bit in_map(input [3:0] target, input [11:0] offset);
        case (target)
            4'd0: in_map = offset <= 12'h024 || (offset >= 12'h040 && offset <= 12'h060);
            4'd1: in_map = offset <= 12'h02C || (offset >= 12'h100 && offset < 12'h500 && offset[6:0] <= 7'h5C);
            4'd2: in_map = offset <= 12'h014;
            4'd3: in_map = offset <= 12'h018 || (offset >= 12'h040 && offset <= 12'h078);
            4'd4: in_map = offset <= 12'h01C || (offset >= 12'h100 && offset <= 12'h1FC);
            4'd5: in_map = offset <= 12'h010 || offset >= 12'h800;
            default: in_map = 1'b0;
        endcase
    endfunction

    integer time_requests = 0;
    always @(posedge ref_clk)
        if (time_lb_req)
            time_requests = time_requests + 1;

    function automatic integer unit_accesses;
        unit_accesses = time_requests + delay_target.reads + delay_target.writes + cell_target.reads
                        + cell_target.writes + link_target.reads + link_target.writes + mgmt_target.reads
                        + mgmt_target.writes + flash_target.reads + flash_target.writes + hist_target.reads
                        + hist_target.writes;
    endfunction

    // TIME_SEC and TIME_NS move on their own, so the time read after the writes must have advanced
    // by the time elapsed, and every other mapped word must read as before.
    reg [31:0] map_before [0:1023];
    reg        err_before [0:1023];
    real       time_before_ns, read_time_before;

    task read_map(input [3:0] target, input bit after);
        integer word;
        real    time_ns;
        begin
            for (word = 0; word < 1024; word = word + 1)
                if (in_map(target, 4 * word)) begin
                    access(1'b0, {target, word[9:0], 2'b00}, 0);
                    if (target == 4'd0 && word == 4) begin
                        time_ns = read_data * 1.0e9;
                        access(1'b0, 16'h0014, 0);
                        time_ns = time_ns + read_data;
                        if (!after) begin
                            time_before_ns = time_ns;
                            read_time_before = $realtime;
                        end else
                            check(C_SWEEP_UNCHANGED, time_ns - time_before_ns > $realtime - read_time_before - 64.0
                                  && time_ns - time_before_ns < $realtime - read_time_before + 64.0,
                                  $sformatf("time moved %.0f ns in %.0f ns", time_ns - time_before_ns,
                                            $realtime - read_time_before));
                        word = word + 1;
                    end else if (!after) begin
                        map_before[word] = read_data;
                        err_before[word] = read_err;
                    end else
                        check(C_SWEEP_UNCHANGED, read_data == map_before[word] && read_err == err_before[word],
                              $sformatf("%h reads %h, err %b, before the writes %h, err %b", {target, word[9:0], 2'b00},
                                        read_data, read_err, map_before[word], err_before[word]));
                end
        end
    endtask

    task sweep_target(input [3:0] target);
        integer word, count, accesses_before;
        reg [31:0] pattern;
        begin
            read_map(target, 1'b0);
            count = 0;
            for (word = 0; word < 64; word = word + 1)
                if (!in_map(target, 4 * word)) begin
                    count = count + 1;
                    accesses_before = unit_accesses();
                    access(1'b0, {target, word[9:0], 2'b00}, 0);
                    row(R_UNMAPPED);
                    check(C_SWEEP_UNMAPPED, read_err && read_data == 0 && unit_accesses() == accesses_before,
                          $sformatf("read %h: %h, err %b, %0d unit accesses", {target, word[9:0], 2'b00}, read_data,
                                    read_err, unit_accesses() - accesses_before));
                    pattern = word[0] ? 32'h1234_5678 : ~{target, word[9:0], 18'd0};
                    access(1'b1, {target, word[9:0], 2'b00}, pattern);
                    row(R_UNMAPPED);
                    check(C_SWEEP_UNMAPPED, read_err && unit_accesses() == accesses_before,
                          $sformatf("write %h: err %b, %0d unit accesses", {target, word[9:0], 2'b00}, read_err,
                                    unit_accesses() - accesses_before));
                end
            // Bridged targets need time for any stray far access to land
            repeat (40) @(posedge ref_clk);
            read_map(target, 1'b1);
            $display("target %0d: %0d unmapped word offsets below 16'h100 read and written", target, count);
        end
    endtask

    integer before_reads, before_writes, t0, i;
    reg [11:0] offset;
    reg [31:0] value;

    initial begin
        repeat (3) @(posedge ref_clk);
        #(DRIVE_DELAY);
        ref_rst <= 1'b0;

        // Access in the first cycle after the reference reset ends
        access(1'b0, 16'h0000, 0);
        row(R_IDENTITY);
        check(C_FIRST_CYCLE, !read_err && read_data == 32'h4D43_0001, "ID right after ref reset");

        // Reference registers
        access(1'b1, 16'h0004, 32'hA5A5_0F0F);
        row(R_IDENTITY);
        check(C_LOCAL, !read_err, "SCRATCH write");
        access(1'b0, 16'h0004, 0);
        row(R_IDENTITY);
        check(C_LOCAL, !read_err && read_data == 32'hA5A5_0F0F, "SCRATCH read back");
        access(1'b1, 16'h0000, 32'h1234_5678);
        check(C_LOCAL, !read_err, "write to ID answered with an error");
        access(1'b0, 16'h0000, 0);
        check(C_LOCAL, !read_err && read_data == 32'h4D43_0001, "ID changed");

        // Unmapped addresses
        for (i = 0; i < 13; i = i + 1) begin
            case (i)
                0: value = 16'h0064;  1: value = 16'h0100;  2: value = 16'h0FFC;  3: value = 16'h0002;
                4: value = 16'h3020;  5: value = 16'h4200;  6: value = 16'h5014;  7: value = 16'hF000;
                8: value = 16'h1030;  9: value = 16'h1500; 10: value = 16'h1160; 11: value = 16'h2018;
                default: value = 16'h2100;
            endcase
            before_reads = cell_target.reads + link_target.reads;
            access(1'b0, value[15:0], 0);
            row(R_UNMAPPED);
            check(C_UNMAPPED, read_err && read_data == 0, $sformatf("address %h", value[15:0]));
            check(C_NO_STRAY, cell_target.reads + link_target.reads == before_reads,
                  $sformatf("unmapped %h reached a far domain", value[15:0]));
        end
        t0 = time_now[63:32];
        access(1'b1, 16'h0010, 32'd5);
        row(R_TIME);
        check(C_TIME, !read_err && time_now[63:32] == t0, "write to TIME_SEC answered with an error or done");

        // Time registers
        access(1'b0, 16'h0010, 0);
        row(R_TIME);
        value = read_data;
        check(C_TIME, !read_err, "TIME_SEC error");
        t0 = time_now[31:0];
        repeat (30) @(posedge ref_clk);
        access(1'b0, 16'h0014, 0);
        row(R_TIME);
        check(C_TIME, !read_err && read_data < t0 && t0 - read_data < 64, $sformatf("TIME_NS %0d, time %0d", read_data, t0));
        access(1'b0, 16'h0018, 0);
        check(C_TIME, !read_err && read_data == 32'h0800_0000, "TIME_INCREMENT");

        // Answer cycles: ID in cycle 3, time base in cycle 5
        access(1'b0, 16'h0000, 0);
        read_cycle = latency + 1;
        row(R_IDENTITY);
        access(1'b0, 16'h0010, 0);
        row(R_TIME);
        $display("answer cycle: ID %0d, TIME_SEC %0d", read_cycle, latency + 1);
        check(C_TIME, read_cycle == 3 && latency + 1 == 5, $sformatf("ID in cycle %0d, TIME_SEC in cycle %0d", read_cycle, latency + 1));

        // PPS registers
        access(1'b0, 16'h001C, 0);
        row(R_TIME);
        check(C_PPS_MAPPED, !read_err && read_data == 1, $sformatf("PPS_CONTROL %h, err %b", read_data, read_err));
        access(1'b0, 16'h0020, 0);
        row(R_TIME);
        check(C_PPS_MAPPED, !read_err && read_data == 0, $sformatf("PPS_STATUS %h, err %b", read_data, read_err));
        access(1'b0, 16'h0024, 0);
        row(R_TIME);
        check(C_PPS_MAPPED, !read_err && read_data == 0, $sformatf("PPS_ERROR %h, err %b", read_data, read_err));
        access(1'b1, 16'h001C, 0);
        access(1'b0, 16'h001C, 0);
        check(C_PPS_MAPPED, !read_err && read_data == 0, "PPS_CONTROL not written");
        access(1'b1, 16'h001C, 1);

        // Identity
        access(1'b0, 16'h0008, 0);
        row(R_IDENTITY);
        check(C_IDENTITY, !read_err && read_data == 32'h0100_0000 && latency + 1 == 3,
              $sformatf("RELEASE %h, err %b in cycle %0d", read_data, read_err, latency + 1));
        access(1'b0, 16'h000C, 0);
        row(R_IDENTITY);
        check(C_IDENTITY, !read_err && read_data == 32'h0000_0000 && latency + 1 == 3,
              $sformatf("COMMIT %h, err %b in cycle %0d", read_data, read_err, latency + 1));
        access(1'b1, 16'h0008, 32'hFFFF_FFFF);
        access(1'b0, 16'h0008, 0);
        check(C_IDENTITY, !read_err && read_data == 32'h0100_0000, "RELEASE written");

        // Receive delays: every port's offset, and the gaps beside them
        for (i = 0; i < 9; i = i + 1) begin
            offset = 12'h040 + 4 * i;
            before_writes = delay_target.writes;
            before_reads = delay_target.reads;
            value = $urandom;
            access(1'b1, {4'h0, offset}, value);
            row(R_DELAY);
            check(C_DELAY, !read_err && latency + 1 == 5 && delay_target.writes == before_writes + 1
                  && delay_target.last_write_addr == offset && delay_target.last_write_data == value,
                  $sformatf("write %h: err %b in cycle %0d", offset, read_err, latency + 1));
            access(1'b0, {4'h0, offset}, 0);
            row(R_DELAY);
            check(C_DELAY, !read_err && latency + 1 == 5 && read_data == value
                  && delay_target.reads == before_reads + 1,
                  $sformatf("read %h: %h, err %b in cycle %0d", offset, read_data, read_err, latency + 1));
        end
        for (i = 0; i < 3; i = i + 1) begin
            offset = i == 0 ? 12'h03C : i == 1 ? 12'h042 : 12'h064;
            before_reads = delay_target.reads;
            access(1'b0, {4'h0, offset}, 0);
            row(R_UNMAPPED);
            check(C_DELAY, read_err && read_data == 0 && delay_target.reads == before_reads,
                  $sformatf("unmapped %h: err %b, data %h", offset, read_err, read_data));
        end

        // Management (target 3) and flash (target 4)
        for (i = 0; i < 5; i = i + 1)
            unit_access(4'd3, i == 0 ? 12'h000 : i == 1 ? 12'h004 : i == 2 ? 12'h018 : i == 3 ? 12'h040 : 12'h078, 1'b1);
        for (i = 0; i < 7; i = i + 1)
            unit_access(4'd3, i == 0 ? 12'h020 : i == 1 ? 12'h03C : i == 2 ? 12'h07C : i == 3 ? 12'h100
                              : i == 4 ? 12'h006 : i == 5 ? 12'h01C : 12'hFFC, 1'b0);
        for (i = 0; i < 5; i = i + 1)
            unit_access(4'd4, i == 0 ? 12'h000 : i == 1 ? 12'h01C : i == 2 ? 12'h100 : i == 3 ? 12'h1A4 : 12'h1FC, 1'b1);
        for (i = 0; i < 5; i = i + 1)
            unit_access(4'd4, i == 0 ? 12'h020 : i == 1 ? 12'h0FC : i == 2 ? 12'h200 : i == 3 ? 12'h101 : 12'hFFC, 1'b0);

        // Targets 6 to 15
        for (i = 6; i < 16; i = i + 1) begin
            unit_reads = mgmt_target.reads + flash_target.reads + cell_target.reads + link_target.reads;
            access(1'b0, {i[3:0], 12'h000}, 0);
            row(R_UNMAPPED);
            check(C_UPPER_TARGETS, read_err && read_data == 0, $sformatf("target %0d offset 0", i));
            access(1'b1, {i[3:0], 12'h01C}, 32'hFFFF_FFFF);
            row(R_UNMAPPED);
            check(C_UPPER_TARGETS, read_err, $sformatf("target %0d write", i));
            check(C_NO_STRAY, mgmt_target.reads + flash_target.reads + cell_target.reads + link_target.reads == unit_reads
                              && mgmt_target.writes + flash_target.writes == 10,
                  $sformatf("target %0d reached a unit", i));
        end

        // Far domains in reset, then initializing
        before_reads = cell_target.reads;
        access(1'b0, 16'h1000, 0);
        row(R_REFUSED);
        check(C_RESET_ERROR, read_err && latency < 4, $sformatf("cell in reset: err %b after %0d", read_err, latency));
        access(1'b0, 16'h2004, 0);
        row(R_REFUSED);
        check(C_RESET_ERROR, read_err && latency < 4, "link in reset");
        cell_rst <= 1'b1;
        @(posedge cell_clk);
        #(DRIVE_DELAY);
        cell_rst <= 1'b0;
        link_rst <= 1'b0;
        repeat (20) @(posedge ref_clk);
        access(1'b0, 16'h1000, 0);
        row(R_REFUSED);
        check(C_NOT_READY, read_err && latency < 4, "cell initializing");
        check(C_NO_STRAY, cell_target.reads == before_reads, "refused request reached the cell domain");
        cell_ready <= 1'b1;
        link_ready <= 1'b1;
        repeat (10) @(posedge ref_clk);

        // Far accesses: port counters in the cell domain, link registers in the link domain
        for (i = 0; i < 20; i = i + 1) begin
            value = $urandom;
            offset = i[0] ? 12'h4 * (i[4:1] % 6) : 12'h100 + 12'h40 * i[3:1] + 12'h4 * i[4];
            access_far_write(i[0], offset, value);
            row(i[0] ? R_LINK : R_CELL);
            check(C_FAR, !read_err, $sformatf("far write error at %h", offset));
            access(1'b0, {i[0] ? 4'h2 : 4'h1, offset}, 0);
            row(i[0] ? R_LINK : R_CELL);
            check(C_FAR, !read_err && read_data == value, $sformatf("far read %h at %h", read_data, offset));
            if (!i[0])
                check(C_CELL_POISON, read_data != 32'hDEAD_BEEF, $sformatf("cell read at %h", offset));
        end
        access(1'b0, 16'h1020, 0);
        check(C_FAR, !read_err && read_data == 32'h1000_0008, "cell read of untouched register");
        check(C_CELL_POISON, read_data != 32'hDEAD_BEEF, "cell read of untouched register");

        // Every word offset of targets 0 to 5 below 16'h100 that the register tables leave out
        for (i = 0; i < 6; i = i + 1)
            sweep_target(i[3:0]);

        // Far domain re-initializing for 2,048 cycles, a read sent in the cycle ready falls, then
        // a write: both are refused, neither is done, and a write after the initialization works
        @(posedge ref_clk);
        @(posedge cell_clk);
        #(DRIVE_DELAY);
        cell_ready <= 1'b0;
        before_reads = cell_target.reads;
        fork
            begin
                repeat (2048) @(posedge cell_clk);
                #(DRIVE_DELAY);
                cell_ready <= 1'b1;
            end
            begin
                access(1'b0, 16'h1004, 0);
                check(C_NOT_READY, read_err && latency < 20,
                      $sformatf("read during initialization: err %b after %0d cycles", read_err, latency));
                access_far_write(1'b0, 12'h008, 32'hDEAD_BEEF);
                check(C_NOT_READY, read_err && latency < 20, "write during initialization not refused");
            end
        join
        repeat (20) @(posedge ref_clk);
        check(C_NO_STRAY, cell_target.reads == before_reads, "read refused during initialization was done");
        check(C_WRITE_DONE, cell_target.mem[2] != 32'hDEAD_BEEF, "refused write done later");
        access_far_write(1'b0, 12'h008, 32'h0BAD_F00D);
        check(C_FAR, !read_err, "write after initialization refused");
        access(1'b0, 16'h1008, 0);
        check(C_FAR, !read_err && read_data == 32'h0BAD_F00D, "read after initialization");
        check(C_CELL_POISON, read_data != 32'hDEAD_BEEF, "read after initialization");

        // Stopped far clock: a read times out, a write is refused at once, and when the clock
        // returns the timed-out read is acknowledged without being done
        before_reads = cell_target.reads;
        cell_running = 1'b0;
        access(1'b0, 16'h1010, 0);
        row(R_TIMEOUT);
        check(C_TIMEOUT, read_err && latency >= 1024 && latency <= 1030, $sformatf("stopped clock: %0d", latency));
        access_far_write(1'b0, 12'h00C, 32'h1111_2222);
        check(C_STUCK, read_err && latency < 4, "write accepted while stuck");
        cell_running = 1'b1;
        repeat (20) @(posedge ref_clk);
        check(C_WRITE_DONE, cell_target.mem[3] != 32'h1111_2222, "stuck write done");
        check(C_NO_STRAY, cell_target.reads == before_reads, "timed-out read done after the clock returned");
        access_far_write(1'b0, 12'h00C, 32'h3333_4444);
        check(C_STUCK, !read_err, "no recovery after the clock returned");

        // Time-out cleared by a unit reset from the far side
        cell_running = 1'b0;
        access(1'b0, 16'h1010, 0);
        check(C_TIMEOUT, read_err && latency >= 1024, "second stopped clock");
        cell_running = 1'b1;
        cell_rst <= 1'b1;
        cell_ready <= 1'b0;
        repeat (3) @(posedge cell_clk);
        #(DRIVE_DELAY);
        cell_rst <= 1'b0;
        // First ref cycle after the far reset ends: refused, never hangs
        @(posedge ref_clk);
        access(1'b0, 16'h1000, 0);
        check(C_FIRST_CYCLE, read_err && latency < 4, "access right after the cell reset");
        repeat (10) @(posedge cell_clk);
        #(DRIVE_DELAY);
        cell_ready <= 1'b1;
        repeat (10) @(posedge ref_clk);
        access(1'b0, 16'h100C, 0);
        check(C_UNIT_RESET, !read_err && read_data == 32'h3333_4444, "bridge not usable after unit reset");
        check(C_CELL_POISON, read_data != 32'hDEAD_BEEF, "read after unit reset");

        // Far reset in the middle of an access
        cell_running = 1'b0;
        fork
            access(1'b0, 16'h1000, 0);
            begin
                repeat (100) @(posedge ref_clk);
                #(DRIVE_DELAY);
                cell_rst <= 1'b1;
                cell_ready <= 1'b0;
                #1;
                cell_running = 1'b1;
                repeat (3) @(posedge cell_clk);
                #(DRIVE_DELAY);
                cell_rst <= 1'b0;
            end
        join
        check(C_RESET_ERROR, read_err && latency > 90 && latency < 110, $sformatf("reset mid-access: %0d", latency));
        repeat (10) @(posedge cell_clk);
        #(DRIVE_DELAY);
        cell_ready <= 1'b1;
        repeat (10) @(posedge ref_clk);

        // Reference reset in the middle of a far access, then an access in its first cycle
        fork
            begin
                @(negedge ref_clk);
                rb_req = 1'b1;
                rb_we = 1'b1;
                rb_addr = 16'h1010;
                rb_wdata = 32'h7777_7777;
                @(negedge ref_clk);
                ref_rst = 1'b1;
                rb_req = 1'b0;
                repeat (3) @(negedge ref_clk);
                ref_rst = 1'b0;
            end
        join
        access(1'b0, 16'h0004, 0);
        check(C_FIRST_CYCLE, !read_err && read_data == 0, "SCRATCH after ref reset");
        repeat (10) @(posedge ref_clk);
        access(1'b0, 16'h1010, 0);
        check(C_UNIT_RESET, !read_err, "cell bridge after ref reset");
        access(1'b0, 16'h200C, 0);
        check(C_UNIT_RESET, !read_err, "link bridge after ref reset");

        // Link reset alone, access in the first cycle after it
        link_rst <= 1'b1;
        link_ready <= 1'b0;
        repeat (3) @(posedge link_clk);
        #(DRIVE_DELAY);
        link_rst <= 1'b0;
        @(posedge ref_clk);
        access(1'b0, 16'h2000, 0);
        check(C_FIRST_CYCLE, read_err && latency < 4, "access right after the link reset");
        link_ready <= 1'b1;
        repeat (10) @(posedge ref_clk);
        access(1'b0, 16'h2000, 0);
        check(C_FAR, !read_err, "link after its reset");

        repeat (10) @(posedge ref_clk);
        check(C_ONE_ACK, ack_cycles == accesses, $sformatf("%0d ack cycles for %0d accesses", ack_cycles, accesses));
        $display("cell lb_req spacing: at least %0d cycles", cell_spacing_min);
        for (k = 0; k < 3; k = k + 1) begin
            $display("%0s lb_req spacing: at least %0d cycles", k == 0 ? "delay" : k == 1 ? "mgmt" : "flash",
                     unit_spacing_min[k]);
            check(C_UNIT_SPACING, unit_spacing_min[k] >= 6 && unit_spacing_min[k] < (1 << 30),
                  $sformatf("unit %0d: lb_req %0d cycles apart", k, unit_spacing_min[k]));
        end
        for (k = 0; k < NROW; k = k + 1) begin
            $display("ack cycle %0s: %0d to %0d over %0d accesses (table %0d to %0d)", row_name[k],
                     row_min[k], row_max[k], row_count[k], row_low[k], row_high[k]);
            check(C_ACK_TABLE, row_count[k] > 0 && row_min[k] >= row_low[k] && row_max[k] <= row_high[k],
                  $sformatf("%0s: cycles %0d to %0d", row_name[k], row_min[k], row_max[k]));
        end
        report;
    end

    initial begin
        #5ms;
        $display("ERROR: time-out");
        report;
    end

    task report;
        integer passed, failed;
        begin
            passed = 0;
            failed = 0;
            for (k = 0; k < NCHECK; k = k + 1) begin
                if (runs[k] == 0 || errors[k] != 0) begin
                    failed = failed + 1;
                    $display("FAIL %0s: %0d errors in %0d checks", check_name[k], errors[k], runs[k]);
                end else begin
                    passed = passed + 1;
                    $display("pass %0s: %0d checks", check_name[k], runs[k]);
                end
            end
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "regbus checks failed");
            $finish;
        end
    endtask

endmodule

`default_nettype wire
