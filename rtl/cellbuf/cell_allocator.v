// Cell allocator with free FIFO, prefetch queue, SECDED link table and discard walker.
`default_nettype none

module cell_allocator #(
    parameter integer WALK_LATENCY = 3
) (
    input  wire            clk,
    input  wire            rst,
    input  wire            flush,

    input  wire [7:0]      alloc_req,
    input  wire [8*12-1:0] alloc_prev,
    output wire [7:0]      alloc_gnt,
    output wire [10:0]     alloc_cell,
    output reg  [7:0]      alloc_empty,

    input  wire [7:0]      discard_req,
    input  wire [8*11-1:0] discard_head,
    input  wire [8*8-1:0]  discard_count,
    output wire [7:0]      discard_gnt,

    input  wire            free_valid,
    input  wire [10:0]     free_cell,

    input  wire            walk_req,
    input  wire [10:0]     walk_cell,
    output wire            walk_ready,
    output reg             walk_valid,
    output reg  [10:0]     walk_next,
    output reg             walk_corrected,
    output reg             walk_uncorrectable,

    output reg  [11:0]     free_count,
    output reg             init_done,

    input  wire [1:0]      inject_bits,
    input  wire            inject_arm,
    output reg             lt_corrected,
    output reg             lt_uncorrectable,
    output reg             lt_alarm
);

    generate
        if (WALK_LATENCY != 3) begin : bad_walk_latency
            cell_allocator_walk_latency_is_3 mismatch ();
        end
    endgenerate

    wire restart = rst || flush;

    // INITIALIZATION
    // Reset and flush both write cells 0 to 2,047 into the free FIFO, one a cycle
    reg        initializing;
    reg [10:0] init_cell;

    always @(posedge clk) begin
        if (restart) begin
            initializing <= 1'b1;
            init_cell <= 11'd0;
            init_done <= 1'b0;
        end else if (initializing) begin
            init_cell <= init_cell + 11'd1;
            if (init_cell == 11'd2047) begin
                initializing <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    // FORWARD DECLARATIONS
    reg         grant;                          // one of alloc_gnt is high
    wire        free_accept = free_valid && init_done && !restart;
    wire        give_to_fifo;
    wire        give_to_prefetch;
    wire [10:0] give_cell;
    reg  [2:0]  prefetch_entries;
    reg  [1:0]  read_pipe;
    wire [1:0]  reads_in_flight = {1'b0, read_pipe[0]} + {1'b0, read_pipe[1]};

    // FREE FIFO
    reg  [10:0] fifo_write_pointer;
    reg  [10:0] fifo_read_pointer;
    reg  [11:0] fifo_count;

    wire        init_write = initializing && !restart;
    wire [11:0] fifo_count_up = fifo_count + 12'd1;
    wire [11:0] fifo_count_down = fifo_count - 12'd1;
    wire        fifo_write = init_write || free_accept || give_to_fifo;
    wire [10:0] fifo_write_cell = initializing ? init_cell : free_accept ? free_cell : give_cell;
    wire        fifo_read = !restart && fifo_count != 12'd0
                            && {1'b0, prefetch_entries} + {2'b00, reads_in_flight} < 4'd4;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] fifo_read_word;                 // [17:11] unused
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (restart) begin
            fifo_write_pointer <= 11'd0;
            fifo_read_pointer <= 11'd0;
            fifo_count <= 12'd0;
            read_pipe <= 2'b00;
        end else begin
            if (fifo_write)
                fifo_write_pointer <= fifo_write_pointer + 11'd1;
            if (fifo_read)
                fifo_read_pointer <= fifo_read_pointer + 11'd1;
            // A free from reassembly arrives late, so the count only selects a finished sum
            case ({fifo_write, fifo_read})
                2'b10:   fifo_count <= fifo_count_up;
                2'b01:   fifo_count <= fifo_count_down;
                default: fifo_count <= fifo_count;
            endcase
            read_pipe <= {read_pipe[0], fifo_read};
        end
    end

    ebr_2048x18 fifo_ram (
        .clk(clk),
        .write_enable(fifo_write),
        .write_address(fifo_write_pointer),
        .write_data({7'd0, fifo_write_cell}),
        .read_enable(fifo_read),
        .read_address(fifo_read_pointer),
        .read_data(fifo_read_word));

    // PREFETCH QUEUE
    // Head in entry 0, so the cell offered to the writers comes straight from a register
    reg  [10:0] prefetch [0:3];
    wire        push_from_fifo = read_pipe[1];
    wire        push = push_from_fifo || give_to_prefetch;
    wire [10:0] push_cell = push_from_fifo ? fifo_read_word[10:0] : give_cell;
    wire [2:0]  push_slot = prefetch_entries - {2'b00, grant};
    integer     entry;

    always @(posedge clk) begin
        if (restart) begin
            prefetch_entries <= 3'd0;
        end else begin
            prefetch_entries <= prefetch_entries - {2'b00, grant} + {2'b00, push};
        end
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (push && push_slot == entry[2:0])
                prefetch[entry] <= push_cell;
            else if (grant && entry < 3)
                prefetch[entry] <= prefetch[entry + 1];
        end
    end

    assign alloc_cell = prefetch[0];

    // ALLOCATION GRANT
    // The arbiter's choice is registered and acts in the next cycle, in which it pops the prefetch
    // head, writes the link and lowers the free count. A cell is offered only if one is left for
    // that cycle, counting the pop and the free-FIFO read that lands. A writer still asks in the
    // cycle of its answer, so it sits out that choice. A writer that asked while no cell could be
    // offered is refused through its own alloc_empty bit, also a cycle later.
    reg  [7:0]  alloc_chosen;
    reg  [11:0] granted_prev;
    integer     writer;
    wire        offer = !restart && init_done && (prefetch_entries > {2'b00, grant} || read_pipe[1]);
    wire [7:0]  asking = alloc_req & ~alloc_chosen & ~alloc_empty;
    wire [7:0]  alloc_choice;

    round_robin8 alloc_arbiter (
        .clk(clk), .rst(rst), .enable(offer), .request(asking), .grant(alloc_choice));

    always @(posedge clk)
        if (restart) begin
            alloc_chosen <= 8'd0;
            alloc_empty <= 8'd0;
            grant <= 1'b0;
        end else begin
            alloc_chosen <= alloc_choice;
            alloc_empty <= offer ? 8'd0 : asking;
            grant <= offer && asking != 8'd0;
        end

    // A choice made just before a reset or flush is not shown, and makes no link write
    assign alloc_gnt = restart ? 8'd0 : alloc_chosen;

    always @(*) begin
        granted_prev = 12'd0;
        for (writer = 0; writer < 8; writer = writer + 1)
            granted_prev = granted_prev | (alloc_prev[12*writer +: 12] & {12{alloc_chosen[writer]}});
    end

    // LINK WRITE
    // A grant writes link[prev] = new cell one cycle later, with LT_INJECT flips applied once armed
    wire [4:0]  head_check;
    reg         link_write;
    reg  [10:0] link_write_cell;
    reg  [17:0] link_write_word;
    reg         inject_armed;
    reg  [1:0]  inject_pattern;
    wire        link_write_now = grant && !restart && granted_prev[11];

    secded_encode head_encoder (.data(prefetch[0]), .check(head_check));

    always @(posedge clk) begin
        link_write <= !rst && link_write_now;
        link_write_cell <= granted_prev[10:0];
        link_write_word <= {2'b00, head_check, prefetch[0]}
                           ^ ((inject_armed && link_write_now)
                              ? {6'd0, inject_pattern[1], 10'd0, inject_pattern[0]} : 18'd0);

        if (rst) begin
            inject_armed <= 1'b0;
            inject_pattern <= 2'b00;
        end else if (inject_arm) begin
            inject_armed <= 1'b1;
            inject_pattern <= inject_bits;
        end else if (link_write_now) begin
            inject_armed <= 1'b0;
        end
    end

    // LINK-TABLE READ PORT
    // Reassembly has the port unless the walker was refused in the cycle before
    wire        walker_wants_read;
    wire [10:0] walker_read_cell;
    reg         walker_turn;
    wire        walk_take = walk_req && !walker_turn && !rst;
    wire        walker_read = walker_wants_read && !walk_take;
    wire        link_read = walk_take || walker_wants_read;

    // The address leaves out the reset, which comes a LUT later than reassembly's request. Nothing
    // is read in reset, because walk_take is low and the walker waits while restart is high.
    wire [10:0] link_read_cell = (walk_req && !walker_turn) ? walk_cell : walker_read_cell;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] link_read_word;                 // [17:16] always zero
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [1:0]  link_read_valid;
    reg  [1:0]  link_read_is_walk;

    assign walk_ready = !walker_turn && !rst;

    always @(posedge clk) begin
        if (rst) begin
            walker_turn <= 1'b0;
            link_read_valid <= 2'b00;
        end else begin
            walker_turn <= walker_wants_read && walk_take;
            link_read_valid <= {link_read_valid[0], link_read};
        end
        link_read_is_walk <= {link_read_is_walk[0], walk_take};
    end

    ebr_2048x18 link_ram (
        .clk(clk),
        .write_enable(link_write),
        .write_address(link_write_cell),
        .write_data(link_write_word),
        .read_enable(link_read),
        .read_address(link_read_cell),
        .read_data(link_read_word));

    // LINK DECODE
    wire [10:0] decoded_next;
    wire        decoded_corrected;
    wire        decoded_uncorrectable;
    reg         walker_result;
    reg  [10:0] walker_next;
    reg         walker_bad;

    secded_decode link_decoder (
        .word(link_read_word[15:0]),
        .data(decoded_next),
        .corrected(decoded_corrected),
        .uncorrectable(decoded_uncorrectable));

    always @(posedge clk) begin
        walk_valid <= !rst && link_read_valid[1] && link_read_is_walk[1];
        walker_result <= !restart && link_read_valid[1] && !link_read_is_walk[1];
        walk_next <= decoded_next;
        walker_next <= decoded_next;
        walk_corrected <= decoded_corrected;
        walk_uncorrectable <= decoded_uncorrectable;
        walker_bad <= decoded_uncorrectable;
        lt_corrected <= !rst && link_read_valid[1] && decoded_corrected;
        lt_uncorrectable <= !rst && link_read_valid[1] && decoded_uncorrectable;
        lt_alarm <= !rst && link_read_valid[1] && decoded_uncorrectable;
    end

    // DISCARD QUEUE
    // A chain is taken whole in one cycle, and its cells count as free from then on
    reg  [10:0] queue_head [0:15];
    reg  [7:0]  queue_count [0:15];
    reg  [3:0]  queue_write_pointer;
    reg  [3:0]  queue_read_pointer;
    reg  [4:0]  queue_entries;
    reg  [10:0] granted_head;
    reg  [7:0]  granted_count;
    wire        queue_pop;
    reg         enqueue;                        // one of discard_gnt is high
    reg  [7:0]  discard_chosen;
    wire [7:0]  discard_choice;

    // Registered like the allocation grant, and the chain is taken in the cycle of discard_gnt.
    // The room left for the choice counts the chain being taken.
    wire        discard_room = queue_entries != 5'd16 && !(queue_entries == 5'd15 && enqueue);

    round_robin8 discard_arbiter (
        .clk(clk), .rst(rst), .enable(!restart && init_done && discard_room),
        .request(discard_req & ~discard_chosen), .grant(discard_choice));

    always @(posedge clk)
        if (restart) begin
            discard_chosen <= 8'd0;
            enqueue <= 1'b0;
        end else begin
            discard_chosen <= discard_choice;
            enqueue <= discard_choice != 8'd0;
        end

    assign discard_gnt = restart ? 8'd0 : discard_chosen;

    integer     port;

    // The chain is selected with the choice, a cycle before its grant, because the writer holds it
    // until then and the free count should not wait for a select across the die.
    always @(posedge clk) begin
        granted_head <= 11'd0;
        granted_count <= 8'd0;
        for (port = 0; port < 8; port = port + 1)
            if (discard_choice[port]) begin
                granted_head <= discard_head[11*port +: 11];
                granted_count <= discard_count[8*port +: 8];
            end
    end

    always @(posedge clk) begin
        if (restart) begin
            queue_write_pointer <= 4'd0;
            queue_read_pointer <= 4'd0;
            queue_entries <= 5'd0;
        end else begin
            if (enqueue)
                queue_write_pointer <= queue_write_pointer + 4'd1;
            if (queue_pop)
                queue_read_pointer <= queue_read_pointer + 4'd1;
            queue_entries <= queue_entries + {4'd0, enqueue} - {4'd0, queue_pop};
        end

        if (enqueue) begin
            queue_head[queue_write_pointer] <= granted_head;
            queue_count[queue_write_pointer] <= granted_count;
        end
    end

    // DISCARD WALKER
    // The reader follows the oldest chain one link at a time and passes each cell to the give queue
    // only after its link has been read, so a cell is never reused with its link still unread. The
    // last cell of a chain needs no read. The next read goes out in the cycle its address arrives.
    reg         reader_active;
    reg         reader_waiting;
    reg  [10:0] reader_cell;
    reg  [7:0]  reader_left;
    reg         reader_above_one;       // reader_left above 1
    reg         reader_above_two;       // reader_left above 2
    reg  [2:0]  give_entries;
    reg  [10:0] give_queue [0:3];
    reg  [1:0]  give_read;
    reg  [1:0]  give_write;

    wire        result_here = walker_result && reader_waiting;
    wire [7:0]  left_after = reader_left - 8'd1;
    wire        final_push = reader_active && !reader_waiting && reader_left == 8'd1
                             && give_entries != 3'd4;
    wire        give_push = result_here || final_push;
    wire        read_room = give_entries <= 3'd2;

    assign walker_read_cell = result_here ? walker_next : reader_cell;
    assign walker_wants_read = !restart && read_room
                               && (result_here ? (!walker_bad && reader_above_two)
                                               : (reader_active && !reader_waiting
                                                  && reader_above_one));
    assign queue_pop = !restart && !reader_active && queue_entries != 5'd0;

    wire [7:0]  lost_cells = (result_here && walker_bad) ? left_after : 8'd0;
    reg  [7:0]  lost_last_cycle;

    always @(posedge clk) begin
        lost_last_cycle <= restart ? 8'd0 : lost_cells;

        if (restart) begin
            reader_active <= 1'b0;
            reader_waiting <= 1'b0;
        end else if (queue_pop) begin
            reader_active <= queue_count[queue_read_pointer] != 8'd0;
            reader_waiting <= 1'b0;
            reader_cell <= queue_head[queue_read_pointer];
            reader_left <= queue_count[queue_read_pointer];
            reader_above_one <= queue_count[queue_read_pointer] > 8'd1;
            reader_above_two <= queue_count[queue_read_pointer] > 8'd2;
        end else if (result_here) begin
            if (walker_bad || left_after == 8'd0) begin
                reader_active <= 1'b0;
                reader_waiting <= 1'b0;
            end else begin
                reader_cell <= walker_next;
                reader_left <= left_after;
                reader_above_one <= reader_above_two;
                reader_above_two <= reader_left > 8'd3;
                reader_waiting <= walker_read;
            end
        end else if (final_push) begin
            reader_active <= 1'b0;
        end else if (walker_read) begin
            reader_waiting <= 1'b1;
        end
    end

    // GIVE QUEUE
    // Cells go to the free FIFO, or straight into the prefetch queue while the FIFO is empty.
    // Reassembly frees take the FIFO write port first. The queue is a ring, so a pop moves only
    // the read pointer.
    wire        give_valid = give_entries != 3'd0;
    wire        give_pop = give_to_fifo || give_to_prefetch;

    assign give_cell = give_queue[give_read];
    assign give_to_prefetch = give_valid && !initializing && fifo_count == 12'd0
                              && reads_in_flight == 2'd0 && prefetch_entries < 3'd4;
    assign give_to_fifo = give_valid && !initializing && !give_to_prefetch && !free_accept;

    always @(posedge clk) begin
        if (restart) begin
            give_entries <= 3'd0;
            give_read <= 2'd0;
            give_write <= 2'd0;
        end else begin
            give_entries <= give_entries - {2'b00, give_pop} + {2'b00, give_push};
            if (give_pop)
                give_read <= give_read + 2'd1;
            if (give_push)
                give_write <= give_write + 2'd1;
        end
        if (give_push)
            give_queue[give_write] <= reader_cell;
    end

    // FREE COUNT
    // Free FIFO, prefetch queue, reads in flight and cells of chains not yet walked. The terms from
    // registers are summed first, so the late free and the grant only pick between three sums.
    // Cells lost to a double-bit error leave the count one cycle after the error is seen.
    wire [11:0] steady_count = free_count + {11'd0, init_write} - {4'd0, lost_last_cycle}
                               + {4'd0, granted_count};
    wire [11:0] steady_up = steady_count + 12'd1;
    wire [11:0] steady_down = steady_count - 12'd1;

    always @(posedge clk) begin
        if (restart)
            free_count <= 12'd0;
        else
            case ({free_accept, grant})
                2'b10:   free_count <= steady_up;
                2'b01:   free_count <= steady_down;
                default: free_count <= steady_count;
            endcase
    end

endmodule

// 2,048 x 18 simple dual-port RAM from two DP16KD in 2,048 x 9 mode, read latency 2.
module ebr_2048x18 (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [10:0] write_address,
    input  wire [17:0] write_data,
    input  wire        read_enable,
    input  wire [10:0] read_address,
    output wire [17:0] read_data
);

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : halves
            wire [8:0] din = write_data[9*half +: 9];
            wire [8:0] dout;

            // In 2,048 x 9 mode only DOB0 to DOB8 carry data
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
                .DIA0(din[0]), .DIA1(din[1]), .DIA2(din[2]), .DIA3(din[3]), .DIA4(din[4]),
                .DIA5(din[5]), .DIA6(din[6]), .DIA7(din[7]), .DIA8(din[8]), .DIA9(1'b0),
                .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0),
                .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
                .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0),
                .ADA3(write_address[0]), .ADA4(write_address[1]), .ADA5(write_address[2]),
                .ADA6(write_address[3]), .ADA7(write_address[4]), .ADA8(write_address[5]),
                .ADA9(write_address[6]), .ADA10(write_address[7]), .ADA11(write_address[8]),
                .ADA12(write_address[9]), .ADA13(write_address[10]),
                .CEA(write_enable), .OCEA(1'b1), .CLKA(clk), .WEA(1'b1), .RSTA(1'b0),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
                .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
                .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0),
                .DIB17(1'b0),
                .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0),
                .ADB3(read_address[0]), .ADB4(read_address[1]), .ADB5(read_address[2]),
                .ADB6(read_address[3]), .ADB7(read_address[4]), .ADB8(read_address[5]),
                .ADB9(read_address[6]), .ADB10(read_address[7]), .ADB11(read_address[8]),
                .ADB12(read_address[9]), .ADB13(read_address[10]),
                .CEB(read_enable), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                .DOB0(dout[0]), .DOB1(dout[1]), .DOB2(dout[2]), .DOB3(dout[3]), .DOB4(dout[4]),
                .DOB5(dout[5]), .DOB6(dout[6]), .DOB7(dout[7]), .DOB8(dout[8])
            );
            /* verilator lint_on PINMISSING */

            assign read_data[9*half +: 9] = dout;
        end
    endgenerate

endmodule
