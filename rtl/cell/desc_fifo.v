// Descriptor FIFO of one port, block RAM behind a head and a next register.
`default_nettype none

module desc_fifo #(
    parameter WIDTH = 108,
    parameter DEPTH_LOG2 = 9
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             flush,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output reg              full,

    input  wire             pop,
    output reg              head_valid,
    output reg  [WIDTH-1:0] head_data,      // keeps the popped word until the next one arrives
    output reg              next_valid,
    output reg  [WIDTH-1:0] next_data,
    output reg              more_queued,    // another word behind the head
    output wire             loading,        // no head, but a word is on its way to it
    output reg  [DEPTH_LOG2:0] flush_count  // words a flush threw away, for one cycle
);

    localparam A = DEPTH_LOG2;
    localparam [A:0] CAPACITY = 1 << A;

    reg [A:0] count;                // head, next, reads in flight and block RAM together
    reg [A:0] stored;               // block RAM only
    reg [A-1:0] write_pointer;
    reg [A-1:0] read_pointer;

    reg             read_stage1;
    reg             read_stage2;

    reg any_queued;
    assign loading = ~head_valid & any_queued;

    // PUSH AND READ DECISIONS
    // The push arrives late from the writer, so the flags are chosen by it from values worked
    // out from the count alone.

    wire empty = (count == 0);
    wire count_one = (count == 1);
    wire count_two = (count == 2);
    wire count_top = (count == CAPACITY);
    wire count_below_top = (count == CAPACITY - 1);
    wire take = push & ~full;
    wire leave = pop & head_valid;
    wire [A:0] count_up = count + {{A{1'b0}}, 1'b1};
    wire [A:0] count_down = count - {{A{1'b0}}, 1'b1};
    wire [A:0] count_next = (take == leave) ? count : take ? count_up : count_down;
    wire bypass = take & empty;
    wire any_next = empty ? take : count_one ? (take | ~leave) : 1'b1;
    wire more_next = empty ? 1'b0 : count_one ? (take & ~leave) : count_two ? (take | ~leave) : 1'b1;
    wire full_next = count_top ? (take | ~leave) : (count_below_top & take & ~leave);
    wire to_ram = take & ~empty;

    wire [2:0] held = {2'b0, head_valid} + {2'b0, next_valid}
                    + {2'b0, read_stage1} + {2'b0, read_stage2} - {2'b0, leave};
    wire read_issue = (stored != 0) & (held < 3'd2);

    // BLOCK RAM

    reg [WIDTH-1:0] ram [0:(1<<A)-1];
    reg [WIDTH-1:0] ram_q;
    reg [WIDTH-1:0] ram_out;

    always @(posedge clk) begin
        if (to_ram)
            ram[write_pointer] <= push_data;
        if (read_issue)
            ram_q <= ram[read_pointer];
        ram_out <= ram_q;
    end

    // HEAD AND NEXT

    wire head_free = ~head_valid | leave;

    // head_fill is next_valid | read_stage2 | empty, registered from their next values, so the
    // enable of the 108 head registers is one LUT of registers. The count compare behind empty
    // otherwise sits in front of an enable that the placer stretches across the die.
    reg  head_fill;
    wire next_valid_after = head_free ? (next_valid & read_stage2) : (next_valid | read_stage2);
    wire head_load = head_free & head_fill;

    // The push word is taken whenever the FIFO is empty, pushed or not, because head_data then
    // holds nothing the merge reads. This keeps the late push off the 108 enables.
    always @(posedge clk)
        if (head_load) begin
            if (next_valid)
                head_data <= next_data;
            else if (read_stage2)
                head_data <= ram_out;
            else
                head_data <= push_data;
        end

    always @(posedge clk)
        if (read_stage2 & (~head_free | next_valid))
            next_data <= ram_out;

    // A head popped in the flush cycle was released before it and is not counted here
    always @(posedge clk)
        flush_count <= (flush & ~rst) ? count - {{A{1'b0}}, leave} : {(A+1){1'b0}};

    always @(posedge clk)
        if (rst | flush) begin
            head_valid <= 1'b0;
            next_valid <= 1'b0;
            head_fill <= 1'b1;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            count <= 0;
            full <= 1'b0;
            any_queued <= 1'b0;
            more_queued <= 1'b0;
            stored <= 0;
            write_pointer <= 0;
            read_pointer <= 0;
        end else begin
            if (head_free)
                head_valid <= next_valid | read_stage2 | bypass;
            if (head_free)
                next_valid <= next_valid & read_stage2;
            else
                next_valid <= next_valid | read_stage2;
            head_fill <= next_valid_after | read_stage1 | ~any_next;

            read_stage1 <= read_issue;
            read_stage2 <= read_stage1;

            count <= count_next;
            full <= full_next;
            any_queued <= any_next;
            more_queued <= more_next;
            stored <= stored + {{A{1'b0}}, to_ram} - {{A{1'b0}}, read_issue};
            if (to_ram)
                write_pointer <= write_pointer + 1'b1;
            if (read_issue)
                read_pointer <= read_pointer + 1'b1;
        end

endmodule

`default_nettype wire
