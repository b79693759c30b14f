// Eight-way (stamp, port) merge with a pipelined compare tree and a release queue.
`default_nettype none

module merge (
    input  wire             clk,
    input  wire             rst,
    input  wire             flush,

    input  wire [7:0]       head_valid,
    input  wire [8*108-1:0] head_data,
    input  wire [7:0]       next_valid,
    input  wire [8*108-1:0] next_data,
    input  wire [7:0]       more_queued,
    input  wire [7:0]       loading,
    input  wire [7:0]       port_off,       // down or in reset
    input  wire [8*64-1:0]  horizon,
    output reg  [7:0]       pop,            // one cycle after the release
    output wire [7:0]       pop_next,       // the D input of pop, for copies at the FIFOs

    output wire             release_valid,  // head of the release queue
    output wire [91:0]      release_data,   // {port, length, first cell, stamp}
    input  wire             release_pop,

    output reg  [8*3-1:0]   flush_released  // queued releases a flush threw away, by port
);

    // A key is {infinity, stamp, port}; the port makes every key distinct, so the lower port wins a
    // tie of stamps. The first cell and length travel beside it.
    localparam KEY = 68;
    localparam ENTRY = KEY + 25;

    // RELEASE DECISION (forward)
    wire [2:0] winner;
    wire       release_now;
    wire [7:0] releasing = {8{release_now}} & (8'd1 << winner);

    // KEYS
    // In the cycle of the pop the popped port's key comes from the FIFO's next word. With the next
    // word still in block RAM it is a placeholder at the popped stamp, and with nothing behind the
    // head it is already the key of an empty FIFO. The key taken in the release cycle itself still
    // shows the released head, because the release decision is too far from the key registers to
    // reach them in that cycle. The tree throws that key away with one more invalid cycle.
    // A push into an empty FIFO needs no term of its own: the writer pushes only while its horizon
    // is the start stamp of that frame, and the descriptor is in the head a cycle later.

    reg [ENTRY-1:0] key [0:7];
    reg [7:0]       key_real;

    integer p;
    always @(posedge clk)
        for (p = 0; p < 8; p = p + 1)
            if (pop[p]) begin
                key_real[p] <= next_valid[p] & ~rst & ~flush;
                if (next_valid[p])
                    key[p] <= {next_data[108*p + 64 +: 25], 1'b0, next_data[108*p +: 64], p[2:0]};
                else if (more_queued[p])
                    key[p] <= {25'd0, 1'b0, head_data[108*p +: 64], p[2:0]};
                else if (port_off[p])
                    key[p] <= {25'd0, 1'b1, 64'd0, p[2:0]};
                else
                    key[p] <= {25'd0, 1'b0, horizon[64*p +: 64], p[2:0]};
            end else begin
                key_real[p] <= head_valid[p] & ~rst & ~flush;
                if (head_valid[p] | loading[p])
                    key[p] <= {head_data[108*p + 64 +: 25], 1'b0, head_data[108*p +: 64], p[2:0]};
                else if (port_off[p])
                    key[p] <= {25'd0, 1'b1, 64'd0, p[2:0]};
                else
                    key[p] <= {25'd0, 1'b0, horizon[64*p +: 64], p[2:0]};
            end

    // COMPARE TREE
    // The keys are copied once before the first compare, because each key register sits near its
    // own port's FIFO and the copies can sit together at the tree. Every compare is made a stage
    // early, between all the candidates that can meet at a node, so each level only selects. A
    // compare and a 93-bit select never share a cycle.

    reg [ENTRY-1:0] copy [0:7];
    reg [7:0]       copy_real;
    reg [3:0]       copy_first;     // the even key of each pair is the lower
    reg [7:0]       cross2;         // {node, left candidate, right candidate} of level 2
    reg [ENTRY-1:0] level1 [0:3];
    reg [3:0]       level1_real;
    reg [1:0]       level1_first;   // level 2 takes its left entry
    reg [3:0]       cross3;         // {left candidate, right candidate} of level 3
    reg [ENTRY-1:0] level2 [0:1];
    reg [1:0]       level2_real;
    reg [1:0]       level2_from;    // right candidate taken at each level-2 node
    /* verilator lint_off UNUSEDSIGNAL */
    reg [ENTRY-1:0] level3;         // a real key never has the infinity bit
    /* verilator lint_on UNUSEDSIGNAL */
    reg             level3_real;
    reg [4:0]       tree_valid;

    wire level2_first = cross3[{level2_from[0], level2_from[1]}];

    integer i, a, b;
    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            copy[i] <= key[i];
            copy_real[i] <= key_real[i];
        end

        for (i = 0; i < 4; i = i + 1)
            copy_first[i] <= key[2*i][KEY-1:3] <= key[2*i+1][KEY-1:3];
        for (i = 0; i < 2; i = i + 1)
            for (a = 0; a < 2; a = a + 1)
                for (b = 0; b < 2; b = b + 1)
                    cross2[4*i + 2*a + b] <= key[4*i + a][KEY-1:3] <= key[4*i + 2 + b][KEY-1:3];

        for (i = 0; i < 4; i = i + 1)
            if (copy_first[i]) begin
                level1[i] <= copy[2*i];
                level1_real[i] <= copy_real[2*i];
            end else begin
                level1[i] <= copy[2*i+1];
                level1_real[i] <= copy_real[2*i+1];
            end
        for (i = 0; i < 2; i = i + 1)
            level1_first[i] <= cross2[{i[0], ~copy_first[2*i], ~copy_first[2*i+1]}];

        for (i = 0; i < 2; i = i + 1)
            if (level1_first[i]) begin
                level2[i] <= level1[2*i];
                level2_real[i] <= level1_real[2*i];
            end else begin
                level2[i] <= level1[2*i+1];
                level2_real[i] <= level1_real[2*i+1];
            end
        for (i = 0; i < 2; i = i + 1)
            level2_from[i] <= ~level1_first[i];
        for (a = 0; a < 2; a = a + 1)
            for (b = 0; b < 2; b = b + 1)
                cross3[2*a + b] <= level1[a][KEY-1:3] <= level1[2 + b][KEY-1:3];

        if (level2_first) begin
            level3 <= level2[0];
            level3_real <= level2_real[0];
        end else begin
            level3 <= level2[1];
            level3_real <= level2_real[1];
        end
    end

    // RELEASE

    reg [2:0] queue_count;
    wire      room = (queue_count != 3'd4);

    assign release_now = tree_valid[4] & level3_real & room;
    assign winner = level3[2:0];

    assign pop_next = (rst | flush) ? 8'd0 : releasing;

    // Kept apart from the FIFOs' copies, which yosys would otherwise merge into this one
    (* keep *)
    always @(posedge clk)
        pop <= pop_next;

    // Every result still in the tree was computed before this release, so all of it is thrown away,
    // and so is the key taken in the release cycle.
    always @(posedge clk)
        if (rst | flush | release_now)
            tree_valid <= 5'b00000;
        else
            tree_valid <= {tree_valid[3:0], 1'b1};

    // RELEASE QUEUE

    reg [91:0] queue [0:3];
    reg [1:0]  queue_write;
    reg [1:0]  queue_read;

    always @(posedge clk)
        if (release_now)
            queue[queue_write] <= {winner, level3[ENTRY-1:KEY], level3[66:3]};

    wire leave = release_pop & (queue_count != 3'd0);

    always @(posedge clk)
        if (rst | flush) begin
            queue_count <= 3'd0;
            queue_write <= 2'd0;
            queue_read <= 2'd0;
        end else begin
            queue_count <= queue_count + {2'd0, release_now} - {2'd0, leave};
            if (release_now)
                queue_write <= queue_write + 2'd1;
            if (leave)
                queue_read <= queue_read + 2'd1;
        end

    assign release_valid = (queue_count != 3'd0);
    assign release_data = queue[queue_read];

    // FLUSH COUNT

    reg [8*3-1:0] queued_by_port;
    reg [1:0]     entry_age;
    integer e, q;

    always @* begin
        queued_by_port = {8*3{1'b0}};
        for (e = 0; e < 4; e = e + 1) begin
            entry_age = e[1:0] - queue_read;
            for (q = 0; q < 8; q = q + 1)
                if ({1'b0, entry_age} < queue_count && queue[e][91:89] == q[2:0])
                    queued_by_port[3*q +: 3] = queued_by_port[3*q +: 3] + 3'd1;
        end
    end

    always @(posedge clk)
        flush_released <= (flush & ~rst) ? queued_by_port : {8*3{1'b0}};

endmodule

`default_nettype wire
