// Management network layer: frame checks, ARP, IPv4, ICMP echo, UDP command hand-off and replies.
`default_nettype none

module mgmt_net (
    // RECEIVE PINS
    input  wire        mgmt_rx_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire        mgmt_rx_rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [3:0]  rxd_rise,
    input  wire [3:0]  rxd_fall,
    input  wire        ctl_rise,
    input  wire        ctl_fall,

    // REFERENCE DOMAIN
    input  wire        ref_clk,
    input  wire        ref_rst,
    output wire [3:0]  txd_rise,
    output wire [3:0]  txd_fall,
    output wire        tx_ctl_rise,
    output wire        tx_ctl_fall,

    // SETTINGS
    input  wire [47:0] mac_address,
    input  wire [31:0] ip_address,
    input  wire [15:0] udp_port,

    // COMMAND ENGINE
    output wire        cmd_valid,
    output wire [10:0] cmd_length,
    output wire [31:0] cmd_source_ip,
    output wire [15:0] cmd_source_port,
    input  wire        cmd_take,
    input  wire [10:0] cmd_rd_addr,
    output wire [7:0]  cmd_rd_data,
    input  wire        reply_wr,
    input  wire [8:0]  reply_wr_addr,
    input  wire [7:0]  reply_wr_data,
    input  wire        cmd_done,
    input  wire        reply_send,
    input  wire [8:0]  reply_length,

    output reg  [10:0] net_event              // counters 0 to 9, and TX_FRAMES in bit 10
);

    localparam [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
    localparam [10:0] MIN_FRAME = 11'd64;
    localparam [10:0] MAX_FRAME = 11'd1518;
    localparam [6:0]  WORD_TIMEOUT = 7'd64;  // ref_clk cycles without a word inside a frame

    localparam [1:0] WORD_DATA = 2'd0;
    localparam [1:0] WORD_FIRST = 2'd1;
    localparam [1:0] WORD_END = 2'd2;
    localparam [1:0] WORD_CUT = 2'd3;

    localparam [1:0] KIND_ARP = 2'd0;
    localparam [1:0] KIND_ICMP = 2'd1;
    localparam [1:0] KIND_COMMAND = 2'd2;
    localparam [1:0] KIND_REPLY = 2'd3;

    localparam EV_FRAMES = 0;
    localparam EV_CRC = 1;
    localparam EV_LENGTH = 2;
    localparam EV_ADDRESS = 3;
    localparam EV_PROTOCOL = 4;
    localparam EV_CHECKSUM = 5;
    localparam EV_PORT = 6;
    localparam EV_BUSY = 7;
    localparam EV_ARP = 8;
    localparam EV_ICMP = 9;
    localparam EV_TX = 10;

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

    // RECEIVE SIDE AND FIFO
    wire       word_valid;
    wire [9:0] word;
    /* verilator lint_off SYNCASYNCNET */
    wire       fifo_held;
    /* verilator lint_on SYNCASYNCNET */
    reg        deciding;
    wire       word_take = word_valid && !deciding;

    mgmt_rx receive (
        .mgmt_rx_clk(mgmt_rx_clk), .mgmt_rx_rst(mgmt_rx_rst),
        .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .ctl_rise(ctl_rise), .ctl_fall(ctl_fall),
        .ref_clk(ref_clk), .ref_rst(ref_rst), .word_take(word_take), .word_valid(word_valid),
        .word(word), .fifo_held(fifo_held));

    wire held_sync;
    reg  held_seen;
    sync_bits held_to_ref (.clk(ref_clk), .rst(1'b0), .d(fifo_held), .q(held_sync));
    wire hold_edge = held_sync && !held_seen;

    wire [1:0] word_kind = word[9:8];
    wire [7:0] word_byte = word[7:0];
    wire       take_first = word_take && word_kind == WORD_FIRST;
    wire       take_data = word_take && word_kind == WORD_DATA;
    wire       take_end = word_take && word_kind == WORD_END;
    wire       take_cut = word_take && word_kind == WORD_CUT;

    // FRAME RECEIVE
    reg         frame_open;
    reg         accounted;        // the frame still open on the receive side is already counted
    reg  [6:0]  idle_cycles;
    reg  [10:0] offset;           // offset of the next byte, saturating at 2047
    reg  [31:0] crc;
    reg  [335:0] header;          // bytes 0 to 41, byte 0 in the top bits
    reg  [16:0] ip_last;          // 13 + IPv4 total length, offset of the last IPv4 byte
    reg         ip_end_known;
    reg  [25:0] header_sum;
    reg  [25:0] address_sum;
    reg  [25:0] payload_sum;
    reg  [47:0] frame_mac;
    reg  [31:0] frame_ip;
    reg  [15:0] frame_port;
    reg         frame_slot;
    reg         frame_has_slot;
    reg         rx_error;
    reg         overflow;
    reg         cut_event;

    reg  [1:0]  slot_held;
    reg  [1:0]  slot_kind [0:1];
    reg        decide_1;
    reg        decide_2;
    reg        decide_3;
    reg        decide_4;

    // The frame state is cleared as soon as a frame is judged or dropped, so the first byte is
    // taken like any other, at offset 0.
    wire frame_byte = take_first || take_data && frame_open;
    wire [10:0] offset_next = offset + 11'd1;
    wire [25:0] sum_term = offset[0] ? {18'd0, word_byte} : {10'd0, word_byte, 8'd0};
    wire timed_out = frame_open && idle_cycles == WORD_TIMEOUT;
    wire frame_cut = (hold_edge || timed_out) && frame_open && !word_take;
    reg  frame_clear;

    // Where the next byte goes, kept as flags so the byte itself only meets one gate
    reg  [41:0] header_position;      // one-hot while offset is below 42
    reg         in_header_sum;
    reg         in_address_sum;
    reg         in_payload_sum;

    integer h;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            held_seen <= 1'b0;
            frame_open <= 1'b0;
            accounted <= 1'b1;
            idle_cycles <= 7'd0;
            offset <= 11'd0;
            crc <= 32'hFFFF_FFFF;
            header <= 336'd0;
            ip_last <= 17'd0;
            ip_end_known <= 1'b0;
            header_sum <= 26'd0;
            address_sum <= 26'd0;
            payload_sum <= 26'd0;
            frame_mac <= 48'd0;
            frame_ip <= 32'd0;
            frame_port <= 16'd0;
            frame_slot <= 1'b0;
            frame_has_slot <= 1'b0;
            rx_error <= 1'b0;
            overflow <= 1'b0;
            cut_event <= 1'b0;
            header_position <= 42'd1;
            in_header_sum <= 1'b0;
            in_address_sum <= 1'b0;
            in_payload_sum <= 1'b0;
        end else begin
            held_seen <= held_sync;
            cut_event <= 1'b0;

            // Between frames the next frame's slot follows the slot state, once the last frame's
            // slot is no longer needed for its decision
            if (!frame_open && !take_first && !(decide_1 || decide_2 || decide_3 || decide_4)) begin
                frame_slot <= slot_held[0];
                frame_has_slot <= !(slot_held[0] && slot_held[1]);
            end

            // A new frame, with the settings it is judged by
            if (take_first) begin
                frame_open <= 1'b1;
                accounted <= 1'b0;
                frame_mac <= mac_address;
                frame_ip <= ip_address;
                frame_port <= udp_port;
                // Can only follow a lost end word, which counts as a cut frame
                cut_event <= frame_open;
            end

            if (frame_clear) begin
                offset <= 11'd0;
                crc <= 32'hFFFF_FFFF;
                ip_end_known <= 1'b0;
                header_sum <= 26'd0;
                address_sum <= 26'd0;
                payload_sum <= 26'd0;
                header_position <= 42'd1;
                in_header_sum <= 1'b0;
                in_address_sum <= 1'b0;
                in_payload_sum <= 1'b0;
            end else if (frame_byte) begin
                crc <= crc_next(crc, word_byte);
                if (offset != 11'd2047)
                    offset <= offset_next;
                header_position <= header_position << 1;
                // The sum windows are compared on offset, one less than the byte they are for, to
                // keep the offset adder ahead of the compares off the path. Offset 2047 is held
                // there and ends every window, as the wrapped offset_next did.
                in_header_sum <= offset >= 11'd13 && offset < 11'd33;
                in_address_sum <= offset >= 11'd25 && offset < 11'd33;
                in_payload_sum <= offset >= 11'd33 && offset != 11'd2047 && ip_end_known
                                  && {6'd0, offset} < ip_last;
                for (h = 0; h < 42; h = h + 1)
                    if (header_position[h])
                        header[335 - 8 * h -: 8] <= word_byte;
                if (header_position[18]) begin
                    ip_last <= {1'b0, header[335 - 8 * 16 -: 16]} + 17'd13;
                    ip_end_known <= 1'b1;
                end
                if (in_header_sum)
                    header_sum <= header_sum + sum_term;
                if (in_address_sum)
                    address_sum <= address_sum + sum_term;
                if (in_payload_sum)
                    payload_sum <= payload_sum + sum_term;
            end

            if (word_take)
                idle_cycles <= 7'd0;
            else if (frame_open && !timed_out)
                idle_cycles <= idle_cycles + 7'd1;

            // Frame end, a cut reported by the receive side, a hold or a stopped receive clock
            if (take_end) begin
                frame_open <= 1'b0;
                accounted <= 1'b0;
                rx_error <= word[0];
                overflow <= word[1];
            end else if (take_cut) begin
                accounted <= 1'b0;
                cut_event <= !accounted;
            end else if (frame_cut) begin
                frame_open <= 1'b0;
                accounted <= 1'b1;
                cut_event <= 1'b1;
            end
        end

    // FRAME DECISION
    // Five cycles after the end word, while the FIFO is not read, so the header stays put. A kept
    // frame holds its slot in the fourth, and the fifth lets the next frame's slot see it.
    localparam HB = 336;

    wire [47:0] rx_destination = header[HB - 1 -: 48];
    wire [47:0] rx_source_mac = header[HB - 1 - 8 * 6 -: 48];
    wire [15:0] rx_ethertype = header[HB - 1 - 8 * 12 -: 16];
    wire [63:0] rx_arp_fixed = header[HB - 1 - 8 * 14 -: 64];
    wire [47:0] rx_arp_sender_mac = header[HB - 1 - 8 * 22 -: 48];
    wire [31:0] rx_arp_sender_ip = header[HB - 1 - 8 * 28 -: 32];
    wire [31:0] rx_arp_target_ip = header[HB - 1 - 8 * 38 -: 32];
    wire [7:0]  rx_version = header[HB - 1 - 8 * 14 -: 8];
    wire [15:0] rx_total = header[HB - 1 - 8 * 16 -: 16];
    wire [13:0] rx_fragment = header[HB - 1 - 8 * 20 - 2 -: 14];
    wire [7:0]  rx_protocol = header[HB - 1 - 8 * 23 -: 8];
    wire [31:0] rx_source_ip = header[HB - 1 - 8 * 26 -: 32];
    wire [31:0] rx_destination_ip = header[HB - 1 - 8 * 30 -: 32];
    wire [15:0] rx_icmp_code = header[HB - 1 - 8 * 34 -: 16];
    wire [15:0] rx_icmp_checksum = header[HB - 1 - 8 * 36 -: 16];
    wire [15:0] rx_source_port = header[HB - 1 - 8 * 34 -: 16];
    wire [15:0] rx_destination_port = header[HB - 1 - 8 * 36 -: 16];
    wire [15:0] rx_udp_length = header[HB - 1 - 8 * 38 -: 16];
    wire [15:0] rx_udp_checksum = header[HB - 1 - 8 * 40 -: 16];


    // First stage
    reg        length_bad;
    reg        crc_good;
    reg        mac_ours;
    reg        mac_broadcast;
    reg        is_arp;
    reg        is_ipv4;
    reg        arp_request;
    reg        arp_ours;
    reg        ip_plain;
    reg        ip_ours;
    reg        total_bad;
    reg        fragment;
    reg        is_icmp;
    reg        is_udp;
    reg        echo_request;
    reg        udp_length_bad;
    reg        udp_checked;
    reg        port_ours;
    reg [16:0] header_fold;
    reg [16:0] payload_fold;
    reg [16:0] udp_fold;
    reg [16:0] echo_sum;
    reg [27:0] udp_total;

    // Second stage
    reg        header_good;
    reg        icmp_good;
    reg [15:0] echo_checksum;

    wire [15:0] frame_total_limit = {5'd0, offset} - 16'd18;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            deciding <= 1'b0;
            decide_1 <= 1'b0;
            decide_2 <= 1'b0;
            decide_3 <= 1'b0;
            decide_4 <= 1'b0;
            frame_clear <= 1'b0;
            length_bad <= 1'b0;
            crc_good <= 1'b0;
            mac_ours <= 1'b0;
            mac_broadcast <= 1'b0;
            is_arp <= 1'b0;
            is_ipv4 <= 1'b0;
            arp_request <= 1'b0;
            arp_ours <= 1'b0;
            ip_plain <= 1'b0;
            ip_ours <= 1'b0;
            total_bad <= 1'b0;
            fragment <= 1'b0;
            is_icmp <= 1'b0;
            is_udp <= 1'b0;
            echo_request <= 1'b0;
            udp_length_bad <= 1'b0;
            udp_checked <= 1'b0;
            port_ours <= 1'b0;
            header_fold <= 17'd0;
            payload_fold <= 17'd0;
            udp_fold <= 17'd0;
            echo_sum <= 17'd0;
            udp_total <= 28'd0;
            header_good <= 1'b0;
            icmp_good <= 1'b0;
            echo_checksum <= 16'd0;
        end else begin
            decide_1 <= take_end && frame_open;
            decide_2 <= decide_1;
            decide_3 <= decide_2;
            decide_4 <= decide_3;
            frame_clear <= decide_4 || frame_cut;
            deciding <= (take_end && frame_open) || decide_1 || decide_2 || decide_3 || decide_4;

            if (decide_1) begin
                length_bad <= offset < MIN_FRAME || offset > MAX_FRAME;
                crc_good <= crc == CRC_RESIDUE;
                mac_ours <= rx_destination == frame_mac;
                mac_broadcast <= rx_destination == 48'hFFFF_FFFF_FFFF;
                is_arp <= rx_ethertype == 16'h0806;
                is_ipv4 <= rx_ethertype == 16'h0800;
                arp_request <= rx_arp_fixed == 64'h0001_0800_0604_0001;
                arp_ours <= rx_arp_target_ip == frame_ip;
                ip_plain <= rx_version == 8'h45;
                ip_ours <= rx_destination_ip == frame_ip;
                total_bad <= rx_total < 16'd28 || rx_total > frame_total_limit;
                fragment <= rx_fragment[13] || rx_fragment[12:0] != 13'd0;
                is_icmp <= rx_protocol == 8'd1;
                is_udp <= rx_protocol == 8'd17;
                echo_request <= rx_icmp_code == 16'h0800;
                udp_length_bad <= rx_udp_length != rx_total - 16'd20;
                udp_checked <= rx_udp_checksum != 16'd0;
                port_ours <= rx_destination_port == frame_port;
                header_fold <= {1'b0, header_sum[15:0]} + {7'd0, header_sum[25:16]};
                payload_fold <= {1'b0, payload_sum[15:0]} + {7'd0, payload_sum[25:16]};
                udp_total <= {2'd0, payload_sum} + {2'd0, address_sum} + {12'd0, rx_udp_length} + 28'd17;
                // Echo reply checksum by RFC 1624 eqn. 3, for the type changing from 8 to 0
                echo_sum <= {1'b0, ~rx_icmp_checksum} + 17'h0F7FF;
            end

            if (decide_2) begin
                header_good <= header_fold[15:0] + {15'd0, header_fold[16]} == 16'hFFFF;
                icmp_good <= payload_fold[15:0] + {15'd0, payload_fold[16]} == 16'hFFFF;
                udp_fold <= {1'b0, udp_total[15:0]} + {5'd0, udp_total[27:16]};
                echo_checksum <= ~(echo_sum[15:0] + {15'd0, echo_sum[16]});
            end
        end

    // The end-around carry is folded into the compare, to keep a carry chain out of the verdict
    wire udp_sum_good = udp_fold[16] ? udp_fold[15:0] == 16'hFFFE : udp_fold[15:0] == 16'hFFFF;

    // Outcome in the third cycle, one counter each, and the kind of reply a kept frame gets. It is
    // registered before use, so the fourth cycle acts on it.
    reg  [7:0] outcome;
    reg        accept;
    reg  [1:0] accept_kind;
    reg  [7:0] outcome_events;
    reg        keep_frame;
    reg  [1:0] keep_kind;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            outcome_events <= 8'd0;
            keep_frame <= 1'b0;
            keep_kind <= KIND_ARP;
        end else begin
            outcome_events <= decide_3 ? outcome : 8'd0;
            keep_frame <= decide_3 && accept;
            keep_kind <= accept_kind;
        end

    always @* begin
        outcome = 8'd0;
        accept = 1'b0;
        accept_kind = KIND_ARP;
        if (rx_error)
            outcome[EV_CRC] = 1'b1;
        else if (overflow)
            outcome[EV_BUSY] = 1'b1;
        else if (length_bad)
            outcome[EV_LENGTH] = 1'b1;
        else if (!crc_good)
            outcome[EV_CRC] = 1'b1;
        else begin
            outcome[EV_FRAMES] = 1'b1;
            if (is_arp) begin
                if (!mac_ours && !mac_broadcast)
                    outcome[EV_ADDRESS] = 1'b1;
                else if (!arp_request)
                    outcome[EV_PROTOCOL] = 1'b1;
                else if (!arp_ours)
                    outcome[EV_ADDRESS] = 1'b1;
                else begin
                    accept = 1'b1;
                    accept_kind = KIND_ARP;
                end
            end else if (!mac_ours)
                outcome[EV_ADDRESS] = 1'b1;
            else if (!is_ipv4 || !ip_plain)
                outcome[EV_PROTOCOL] = 1'b1;
            else if (!header_good)
                outcome[EV_CHECKSUM] = 1'b1;
            else if (!ip_ours)
                outcome[EV_ADDRESS] = 1'b1;
            else if (total_bad || fragment)
                outcome[EV_PROTOCOL] = 1'b1;
            else if (is_icmp) begin
                if (!echo_request)
                    outcome[EV_PROTOCOL] = 1'b1;
                else if (!icmp_good)
                    outcome[EV_CHECKSUM] = 1'b1;
                else begin
                    accept = 1'b1;
                    accept_kind = KIND_ICMP;
                end
            end else if (is_udp) begin
                if (udp_length_bad)
                    outcome[EV_PROTOCOL] = 1'b1;
                else if (udp_checked && !udp_sum_good)
                    outcome[EV_CHECKSUM] = 1'b1;
                else if (!port_ours)
                    outcome[EV_PORT] = 1'b1;
                else begin
                    accept = 1'b1;
                    accept_kind = KIND_COMMAND;
                end
            end else
                outcome[EV_PROTOCOL] = 1'b1;

            if (accept && !frame_has_slot) begin
                outcome[EV_BUSY] = 1'b1;
                accept = 1'b0;
            end
        end
    end

    // RECEIVE SLOTS
    // Two frame slots, each one DP16KD, so the engine, the transmitter and the receiver each
    // reach a different slot in the same cycle.
    reg  [47:0] slot_mac [0:1];
    reg  [31:0] slot_ip [0:1];
    reg  [15:0] slot_port [0:1];
    reg  [10:0] slot_length [0:1];    // IPv4 total length of an echo, payload bytes of a command
    reg  [15:0] slot_checksum [0:1];  // echo reply checksum
    reg         slot_older;           // the slot held first while both are held

    wire keep_slot = frame_slot;

    always @(posedge ref_clk)
        if (keep_frame) begin
            slot_mac[keep_slot] <= keep_kind == KIND_ARP ? rx_arp_sender_mac : rx_source_mac;
            slot_ip[keep_slot] <= keep_kind == KIND_ARP ? rx_arp_sender_ip : rx_source_ip;
            slot_port[keep_slot] <= rx_source_port;
            slot_length[keep_slot] <= keep_kind == KIND_ICMP ? rx_total[10:0] : rx_udp_length[10:0] - 11'd8;
            slot_checksum[keep_slot] <= echo_checksum;
        end

    // Both slots are read through the EBR output register, two cycles after the address, because
    // the block RAM's own clock-to-out leaves no room for the engine's select in the same cycle.
    wire [7:0]  slot_out_0;
    wire [7:0]  slot_out_1;
    wire [10:0] slot_read_0;
    wire [10:0] slot_read_1;
    wire slot_write = frame_byte && frame_has_slot && offset != 11'd2047;
    wire slot_write_index = frame_slot;

    mgmt_net_slot slot_ram_0 (
        .clk(ref_clk), .write_enable(slot_write && !slot_write_index), .write_address(offset),
        .write_data(word_byte), .read_address(slot_read_0), .read_data(slot_out_0));

    mgmt_net_slot slot_ram_1 (
        .clk(ref_clk), .write_enable(slot_write && slot_write_index), .write_address(offset),
        .write_data(word_byte), .read_address(slot_read_1), .read_data(slot_out_1));

    // COMMAND HAND-OFF
    localparam [1:0] C_IDLE = 2'd0;
    localparam [1:0] C_OFFER = 2'd1;
    localparam [1:0] C_BUSY = 2'd2;
    localparam [1:0] C_REPLY = 2'd3;

    reg  [1:0]  command_state;
    reg         command_slot;
    reg         reply_pending;    // the reply waits for or is in the transmitter
    reg  [47:0] reply_mac;
    reg  [31:0] reply_ip;
    reg  [15:0] reply_port;
    reg  [8:0]  reply_bytes;

    wire command_held_0 = slot_held[0] && slot_kind[0] == KIND_COMMAND;
    wire command_held_1 = slot_held[1] && slot_kind[1] == KIND_COMMAND;
    wire command_next = command_held_0 && command_held_1 ? slot_older : command_held_1;
    wire command_release = command_state == C_BUSY && cmd_done;

    assign cmd_valid = command_state == C_OFFER;
    assign cmd_length = slot_length[command_slot];
    assign cmd_source_ip = slot_ip[command_slot];
    assign cmd_source_port = slot_port[command_slot];
    assign cmd_rd_data = command_slot ? slot_out_1 : slot_out_0;

    wire reply_done;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            command_state <= C_IDLE;
            command_slot <= 1'b0;
            reply_pending <= 1'b0;
            reply_mac <= 48'd0;
            reply_ip <= 32'd0;
            reply_port <= 16'd0;
            reply_bytes <= 9'd0;
        end else
            case (command_state)
                C_IDLE:
                    if (command_held_0 || command_held_1) begin
                        command_state <= C_OFFER;
                        command_slot <= command_next;
                    end

                C_OFFER:
                    if (cmd_take)
                        command_state <= C_BUSY;

                C_BUSY:
                    if (cmd_done) begin
                        command_state <= reply_send ? C_REPLY : C_IDLE;
                        reply_pending <= reply_send;
                        reply_mac <= slot_mac[command_slot];
                        reply_ip <= slot_ip[command_slot];
                        reply_port <= slot_port[command_slot];
                        reply_bytes <= reply_length;
                    end

                default:
                    if (reply_done) begin
                        command_state <= C_IDLE;
                        reply_pending <= 1'b0;
                    end
            endcase

    // TRANSMIT JOBS
    // A command reply goes first, then ARP and echo replies in the order their frames came
    reg         job_active;
    reg  [1:0]  job_kind;
    reg         job_slot;
    reg  [2:0]  job_step;
    reg         job_started;
    reg  [47:0] job_mac;
    reg  [31:0] job_ip;
    reg  [15:0] job_port;
    reg  [10:0] job_total;            // IPv4 total length
    reg  [10:0] job_frame_length;
    reg  [15:0] job_echo_checksum;
    reg  [47:0] own_mac;
    reg  [31:0] own_ip;
    reg  [15:0] own_port;
    reg  [15:0] identification;
    reg  [15:0] job_identification;
    reg  [15:0] ip_checksum;
    reg  [17:0] ip_sum_a;
    reg  [17:0] ip_sum_b;
    reg  [18:0] ip_sum;
    reg  [16:0] ip_fold;

    wire reply_held_0 = slot_held[0] && slot_kind[0] != KIND_COMMAND;
    wire reply_held_1 = slot_held[1] && slot_kind[1] != KIND_COMMAND;
    wire reply_next = reply_held_0 && reply_held_1 ? slot_older : reply_held_1;
    wire job_is_ip = job_kind != KIND_ARP;

    wire       tx_busy;
    wire       tx_sent;
    wire       tx_start = job_active && job_step == 3'd6 && !job_started && !tx_busy;
    wire [10:0] fetch_offset;
    reg  [7:0] fetch_data;

    assign reply_done = job_active && tx_sent && job_kind == KIND_REPLY;
    wire job_release = job_active && tx_sent && job_kind != KIND_REPLY;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            job_active <= 1'b0;
            job_kind <= KIND_ARP;
            job_slot <= 1'b0;
            job_step <= 3'd0;
            job_started <= 1'b0;
            job_mac <= 48'd0;
            job_ip <= 32'd0;
            job_port <= 16'd0;
            job_total <= 11'd0;
            job_frame_length <= 11'd0;
            job_echo_checksum <= 16'd0;
            own_mac <= 48'd0;
            own_ip <= 32'd0;
            own_port <= 16'd0;
            identification <= 16'd0;
            job_identification <= 16'd0;
            ip_sum_a <= 18'd0;
            ip_sum_b <= 18'd0;
            ip_sum <= 19'd0;
            ip_fold <= 17'd0;
            ip_checksum <= 16'd0;
        end else begin
            if (!job_active) begin
                job_step <= 3'd0;
                job_started <= 1'b0;
                own_mac <= mac_address;
                own_ip <= ip_address;
                own_port <= udp_port;
                if (reply_pending) begin
                    job_active <= 1'b1;
                    job_kind <= KIND_REPLY;
                    job_mac <= reply_mac;
                    job_ip <= reply_ip;
                    job_port <= reply_port;
                    job_total <= {2'd0, reply_bytes} + 11'd28;
                    job_frame_length <= {2'd0, reply_bytes} + 11'd42;
                end else if (reply_held_0 || reply_held_1) begin
                    job_active <= 1'b1;
                    job_kind <= slot_kind[reply_next];
                    job_slot <= reply_next;
                    job_mac <= slot_mac[reply_next];
                    job_ip <= slot_ip[reply_next];
                    job_total <= slot_length[reply_next];
                    job_frame_length <= slot_kind[reply_next] == KIND_ARP ? 11'd42
                                        : slot_length[reply_next] + 11'd14;
                    job_echo_checksum <= slot_checksum[reply_next];
                end
            end else begin
                if (job_step != 3'd6)
                    job_step <= job_step + 3'd1;
                if (job_step == 3'd0) begin
                    job_identification <= identification;
                    if (job_is_ip)
                        identification <= identification + 16'd1;
                end
                if (tx_start)
                    job_started <= 1'b1;
                if (tx_sent)
                    job_active <= 1'b0;
            end

            // IPv4 header checksum, over the fields that are not zero
            ip_sum_a <= {2'd0, 16'h4500} + {7'd0, job_total} + {2'd0, job_identification}
                        + {2'd0, 8'd64, job_kind == KIND_ICMP ? 8'd1 : 8'd17};
            ip_sum_b <= {2'd0, own_ip[31:16]} + {2'd0, own_ip[15:0]} + {2'd0, job_ip[31:16]}
                        + {2'd0, job_ip[15:0]};
            ip_sum <= {1'b0, ip_sum_a} + {1'b0, ip_sum_b};
            ip_fold <= {1'b0, ip_sum[15:0]} + {14'd0, ip_sum[18:16]};
            ip_checksum <= ~(ip_fold[15:0] + {15'd0, ip_fold[16]});
        end

    // SLOT STATE
    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            slot_held <= 2'b00;
            slot_kind[0] <= KIND_ARP;
            slot_kind[1] <= KIND_ARP;
            slot_older <= 1'b0;
        end else begin
            if (keep_frame) begin
                slot_held[keep_slot] <= 1'b1;
                slot_kind[keep_slot] <= keep_kind;
                slot_older <= slot_held[!keep_slot] ? !keep_slot : keep_slot;
            end
            if (command_release)
                slot_held[command_slot] <= 1'b0;
            if (job_release)
                slot_held[job_slot] <= 1'b0;
        end

    // FRAME BYTES
    // The 42 header bytes are set up once a job's checksum is ready and shift out a byte for every
    // fetch. The rest come from the echo request's slot or from the reply area, all four cycles
    // after fetch_offset.
    function [335:0] head_bytes;
        input [1:0]  kind;
        input [47:0] peer_mac;
        input [31:0] peer_ip;
        input [15:0] peer_port;
        input [47:0] mac;
        input [31:0] ip;
        input [15:0] port;
        input [10:0] total;
        input [15:0] ident;
        input [15:0] checksum;
        input [15:0] echo;
        reg   [15:0] udp_length;
        begin
            udp_length = {5'd0, total} - 16'd20;
            if (kind == KIND_ARP)
                head_bytes = {peer_mac, mac, 16'h0806, 64'h0001_0800_0604_0002, mac, ip, peer_mac, peer_ip};
            else if (kind == KIND_ICMP)
                head_bytes = {peer_mac, mac, 16'h0800, 16'h4500, 5'd0, total, ident, 16'h0000, 16'h4001,
                              checksum, ip, peer_ip, 16'h0000, echo, 32'd0};
            else
                head_bytes = {peer_mac, mac, 16'h0800, 16'h4500, 5'd0, total, ident, 16'h0000, 16'h4011,
                              checksum, ip, peer_ip, port, peer_port, udp_length, 16'h0000};
        end
    endfunction

    reg  [335:0] job_head;
    wire         fetch_valid;

    always @(posedge ref_clk)
        if (job_step == 3'd5)
            job_head <= head_bytes(job_kind, job_mac, job_ip, job_port, own_mac, own_ip, own_port,
                                   job_total, job_identification, ip_checksum, job_echo_checksum);
        else if (fetch_valid)
            job_head <= {job_head[327:0], 8'h00};

    reg         use_head_1;
    reg         use_head_2;
    reg  [7:0]  head_data;
    reg  [7:0]  head_data_2;
    reg  [7:0]  head_data_3;
    reg         use_head_3;
    reg  [7:0]  reply_copy;
    reg  [7:0]  ram_data;

    reg  [7:0]  reply_ram [0:511];
    reg  [7:0]  reply_data;
    wire [8:0]  reply_read = fetch_offset[8:0] - 9'd42;

    // The engine owns the slot of the command it is working on
    wire command_owns = command_state == C_OFFER || command_state == C_BUSY;
    wire command_reads_0 = command_owns && !command_slot;
    wire command_reads_1 = command_owns && command_slot;
    wire [10:0] command_address = cmd_rd_addr + 11'd42;
    assign slot_read_0 = command_reads_0 ? command_address : fetch_offset;
    assign slot_read_1 = command_reads_1 ? command_address : fetch_offset;

    always @(posedge ref_clk) begin
        if (reply_wr)
            reply_ram[reply_wr_addr] <= reply_wr_data;
        reply_data <= reply_ram[reply_read];
    end

    always @(posedge ref_clk) begin
        use_head_1 <= fetch_offset < (job_kind == KIND_ICMP ? 11'd38 : 11'd42);
        use_head_2 <= use_head_1;
        use_head_3 <= use_head_2;
        head_data <= job_head[335 -: 8];
        head_data_2 <= head_data;
        head_data_3 <= head_data_2;

        // The reply area's EBR output goes straight into a register, because its clock-to-out
        // leaves no room for a multiplexer in the same cycle. The slots have their own.
        reply_copy <= reply_data;
        ram_data <= job_kind == KIND_REPLY ? reply_copy : job_slot ? slot_out_1 : slot_out_0;
        fetch_data <= use_head_3 ? head_data_3 : ram_data;
    end

    // TRANSMIT MAC
    mgmt_tx #(.LATENCY(4)) transmit (
        .clk(ref_clk), .rst(ref_rst), .start(tx_start), .length(job_frame_length), .busy(tx_busy),
        .sent(tx_sent), .fetch_valid(fetch_valid), .fetch_offset(fetch_offset), .fetch_data(fetch_data),
        .txd_rise(txd_rise), .txd_fall(txd_fall), .tx_ctl_rise(tx_ctl_rise), .tx_ctl_fall(tx_ctl_fall));

    // COUNTER EVENTS
    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst)
            net_event <= 11'd0;
        else begin
            net_event <= 11'd0;
            net_event[7:0] <= outcome_events;
            if (cut_event)
                net_event[EV_CRC] <= 1'b1;
            net_event[EV_ARP] <= job_release && job_kind == KIND_ARP;
            net_event[EV_ICMP] <= job_release && job_kind == KIND_ICMP;
            net_event[EV_TX] <= job_active && tx_sent;
        end

endmodule

`default_nettype wire
