// Testbench for mgmt_net with RGMII nibbles in and out and a stub command engine.
`timescale 1ns/1ps
`default_nettype none

module tb_mgmt_net;

    parameter integer PPM = 100;             // receive clock against ref_clk
    parameter integer SEED = 1;

    import "DPI-C" function void exit(input int status);

    `include "frames.svh"

    // CLOCKS
    reg  ref_clk = 1'b0;
    reg  rx_clk = 1'b0;
    reg  rx_running = 1'b1;
    real rx_half;

    always #4.0 ref_clk = ~ref_clk;
    initial begin
        rx_half = 4.0 / (1.0 + PPM * 1.0e-6);
        #1.37;
        forever begin
            #(rx_half);
            if (rx_running)
                rx_clk = ~rx_clk;
        end
    end

    // DUT
    reg         ref_rst = 1'b0;           // raised at 1 ns, so the power-up reset is an edge
    reg         rx_rst = 1'b0;
    reg  [3:0]  rxd_rise = 4'd0;
    reg  [3:0]  rxd_fall = 4'd0;
    reg         ctl_rise = 1'b0;
    reg         ctl_fall = 1'b0;
    wire [3:0]  txd_rise, txd_fall;
    wire        tx_ctl_rise, tx_ctl_fall;
    reg  [47:0] mac_address = 48'h024D_4300_0001;
    reg  [31:0] ip_address = 32'hC0A8_01C8;
    reg  [15:0] udp_port = 16'h4D43;

    // Settings changed after a clock edge change DRIVE_DELAY after it, as from a register,
    // because Verilator lets a process woken by the edge change them before the flip-flops of that
    // edge have sampled them.
    localparam realtime DRIVE_DELAY = 1ns;

    wire        cmd_valid;
    wire [10:0] cmd_length;
    wire [31:0] cmd_source_ip;
    wire [15:0] cmd_source_port;
    reg         cmd_take = 1'b0;
    reg  [10:0] cmd_rd_addr = 11'd0;
    wire [7:0]  cmd_rd_data;
    reg         reply_wr = 1'b0;
    reg  [8:0]  reply_wr_addr = 9'd0;
    reg  [7:0]  reply_wr_data = 8'd0;
    reg         cmd_done = 1'b0;
    reg         reply_send = 1'b0;
    reg  [8:0]  reply_length = 9'd0;
    wire [10:0] net_event;

    mgmt_net dut (
        .mgmt_rx_clk(rx_clk), .mgmt_rx_rst(rx_rst), .rxd_rise(rxd_rise), .rxd_fall(rxd_fall),
        .ctl_rise(ctl_rise), .ctl_fall(ctl_fall),
        .ref_clk(ref_clk), .ref_rst(ref_rst), .txd_rise(txd_rise), .txd_fall(txd_fall),
        .tx_ctl_rise(tx_ctl_rise), .tx_ctl_fall(tx_ctl_fall),
        .mac_address(mac_address), .ip_address(ip_address), .udp_port(udp_port),
        .cmd_valid(cmd_valid), .cmd_length(cmd_length), .cmd_source_ip(cmd_source_ip),
        .cmd_source_port(cmd_source_port), .cmd_take(cmd_take), .cmd_rd_addr(cmd_rd_addr),
        .cmd_rd_data(cmd_rd_data), .reply_wr(reply_wr), .reply_wr_addr(reply_wr_addr),
        .reply_wr_data(reply_wr_data), .cmd_done(cmd_done), .reply_send(reply_send),
        .reply_length(reply_length), .net_event(net_event));

    // CHECK BOOKKEEPING
    localparam MAX_CHECKS = 48;
    int    check_runs [MAX_CHECKS];
    int    check_errors [MAX_CHECKS];
    string check_names [MAX_CHECKS];
    int    check_total = 0;

    function automatic int check_add(input string name);
        check_names[check_total] = name;
        check_runs[check_total] = 0;
        check_errors[check_total] = 0;
        check_total++;
        return check_total - 1;
    endfunction

    function automatic void check(input int id, input bit ok, input string text);
        check_runs[id]++;
        if (!ok) begin
            check_errors[id]++;
            if (check_errors[id] <= 5)
                $display("[%0t] FAIL %s: %s", $time, check_names[id], text);
        end
    endfunction

    // A check that never ran counts as failed
    task automatic report();
        int passed = 0;
        int failed = 0;
        for (int i = 0; i < check_total; i++) begin
            if (check_runs[i] == 0 || check_errors[i] != 0) begin
                failed++;
                $display("FAIL %s: %0d errors in %0d checks", check_names[i], check_errors[i], check_runs[i]);
            end else begin
                passed++;
                $display("pass %s: %0d checks", check_names[i], check_runs[i]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $fflush();
        exit(failed != 0 ? 1 : 0);
    endtask

    int C_ARP, C_ICMP, C_ICMP_LONG, C_COMMAND, C_PAYLOAD, C_READ_TIMING, C_REPLY, C_RETRY,
        C_REPLY_KEPT, C_WIRE, C_GAP, C_EVENTS, C_NO_TX, C_BUSY_ORDER, C_ECHO_DURING_COMMAND,
        C_RESET_CUT, C_RESET_FIRST, C_RESET_EDGE, C_STOPPED, C_STOPPED_RESET, C_SETTINGS,
        C_REF_RESET, C_PINS_IDLE, C_FIFO_ROOM, C_HEADER_ER, C_NO_SFD_BURST;

    initial begin
        C_ARP = check_add("ARP reply bytes and FCS");
        C_ICMP = check_add("echo reply bytes and FCS");
        C_ICMP_LONG = check_add("echo reply for a 1,518-byte request");
        C_COMMAND = check_add("command length, requester IP and port");
        C_PAYLOAD = check_add("command payload bytes read back");
        C_READ_TIMING = check_add("payload byte two cycles after its address");
        C_REPLY = check_add("UDP reply frame bytes and FCS");
        C_RETRY = check_add("retry resends the reply area unchanged");
        C_REPLY_KEPT = check_add("ARP and echo replies leave the reply area alone");
        C_WIRE = check_add("preamble, SFD, FCS and 64-byte minimum on the wire");
        C_GAP = check_add("at least 12 idle cycles between frames");
        C_EVENTS = check_add("counter events exactly as expected");
        C_NO_TX = check_add("no frame sent for a dropped frame");
        C_BUSY_ORDER = check_add("held commands handed over in order after busy");
        C_ECHO_DURING_COMMAND = check_add("echo answered while a command runs");
        C_RESET_CUT = check_add("receive reset in mid frame counted once as CRC error");
        C_RESET_FIRST = check_add("frame in first cycle after receive reset received");
        C_RESET_EDGE = check_add("frame near a receive reset either received or counted");
        C_STOPPED = check_add("stopped receive clock: frame timed out and counted");
        C_STOPPED_RESET = check_add("stopped clock then reset counted once");
        C_SETTINGS = check_add("settings apply from the next frame");
        C_REF_RESET = check_add("reference reset in mid frame, next frame received");
        C_PINS_IDLE = check_add("TX_EN low and no frame outside replies");
        C_FIFO_ROOM = check_add("receive FIFO never short of room");
        C_HEADER_ER = check_add("RX_ER on a preamble byte or the SFD: no command, one CRC error");
        C_NO_SFD_BURST = check_add("RX_ER in a burst without an SFD: ignored and not counted");
    end

    // COUNTER EVENTS
    localparam EV_FRAMES = 0, EV_CRC = 1, EV_LENGTH = 2, EV_ADDRESS = 3, EV_PROTOCOL = 4,
               EV_CHECKSUM = 5, EV_PORT = 6, EV_BUSY = 7, EV_ARP = 8, EV_ICMP = 9, EV_TX = 10;
    int events [11];
    int events_mark [11];

    initial
        for (int i = 0; i < 11; i++)
            events[i] = 0;

    always @(posedge ref_clk)
        if (!ref_rst)
            for (int i = 0; i < 11; i++)
                if (net_event[i])
                    events[i]++;

    task automatic mark_events();
        for (int i = 0; i < 11; i++)
            events_mark[i] = events[i];
    endtask

    function automatic string event_text(input int delta[11]);
        string s = "";
        string names[11] = '{"frames", "crc", "length", "address", "protocol", "checksum", "port",
                             "busy", "arp", "icmp", "tx"};
        for (int i = 0; i < 11; i++)
            if (delta[i] != 0)
                s = {s, $sformatf(" %s+%0d", names[i], delta[i])};
        return s == "" ? " none" : s;
    endfunction

    // Expected as a list of event numbers, each once per expected pulse
    task automatic expect_events(input int expected[$], input string what);
        int want[11];
        int got[11];
        bit same = 1;
        for (int i = 0; i < 11; i++) begin
            want[i] = 0;
            got[i] = events[i] - events_mark[i];
        end
        foreach (expected[i])
            want[expected[i]]++;
        for (int i = 0; i < 11; i++)
            if (want[i] != got[i])
                same = 0;
        check(C_EVENTS, same, $sformatf("%s: expected%s, got%s", what, event_text(want), event_text(got)));
    endtask

    // RECEIVE PINS
    // One entry a receive cycle: the reset level and the byte on the IDDRX1F outputs
    typedef struct packed {
        bit       reset;
        bit       dv;
        bit       er;
        bit [7:0] data;
    } wire_cycle_t;

    wire_cycle_t stream[$];
    int stop_at = -1;                        // stream index before which the clock stops
    real stop_ns = 0.0;

    task automatic add_idle(input int cycles);
        for (int i = 0; i < cycles; i++)
            stream.push_back('{reset: 1'b0, dv: 1'b0, er: 1'b0, data: 8'h00});
    endtask

    // header_error is the burst byte sent with RX_ER, the preamble's first 0 and the SFD last
    task automatic add_frame(input bytes_t frame, input int preamble, input int error_index,
                             input int header_error = -1);
        for (int i = 0; i < preamble; i++)
            stream.push_back('{reset: 1'b0, dv: 1'b1, er: i == header_error, data: 8'h55});
        stream.push_back('{reset: 1'b0, dv: 1'b1, er: preamble == header_error, data: 8'hD5});
        foreach (frame[i])
            stream.push_back('{reset: 1'b0, dv: 1'b1, er: i == error_index, data: frame[i]});
    endtask

    task automatic play();
        for (int i = 0; i < stream.size(); i++) begin
            if (i == stop_at) begin
                rx_running = 1'b0;
                #(stop_ns);
                rx_running = 1'b1;
            end
            @(posedge rx_clk);
            #0.5;
            {rxd_fall, rxd_rise} = stream[i].data;
            ctl_rise = stream[i].dv;
            ctl_fall = stream[i].dv ^ stream[i].er;
            rx_rst = stream[i].reset;
        end
        stream.delete();
        stop_at = -1;
    endtask

    task automatic send(input bytes_t frame);
        add_frame(frame, 7, -1);
        add_idle(12);
        play();
    endtask

    // RECEIVE FIFO ROOM
    int fifo_least_free = 99;

    always @(posedge rx_clk)
        if (!dut.receive.write_held && dut.receive.fifo_free < fifo_least_free)
            fifo_least_free = dut.receive.fifo_free;

    // TRANSMIT PINS
    // Frames as seen at the ODDRX1F inputs, preamble and SFD checked and removed
    bytes_t tx_frames[$];
    bytes_t tx_current;
    int     tx_idle = 100;
    int     tx_gaps[$];                      // idle cycles before each frame
    bit     tx_in_frame = 0;
    int     tx_expected_frames = 0;

    always @(posedge ref_clk) begin
        #0.1;
        if (tx_ctl_rise !== tx_ctl_fall)
            check(C_WIRE, 0, "tx_ctl_rise differs from tx_ctl_fall");
        if (tx_ctl_rise === 1'b1) begin
            if (!tx_in_frame) begin
                check(C_GAP, tx_idle >= 12, $sformatf("gap of %0d cycles", tx_idle));
                tx_gaps.push_back(tx_idle);
                tx_current.delete();
            end
            tx_in_frame = 1;
            tx_current.push_back({txd_fall, txd_rise});
            tx_idle = 0;
        end else begin
            if (tx_in_frame)
                tx_frame_end();
            tx_in_frame = 0;
            tx_idle++;
        end
    end

    task automatic tx_frame_end();
        bytes_t frame;
        bit ok = tx_current.size() >= 8 + 64;
        for (int i = 0; i < 7 && i < tx_current.size(); i++)
            ok &= tx_current[i] == 8'h55;
        if (tx_current.size() > 7)
            ok &= tx_current[7] == 8'hD5;
        for (int i = 8; i < tx_current.size(); i++)
            frame.push_back(tx_current[i]);
        if (frame.size() >= 4)
            ok &= crc32(frame, 0, frame.size() - 4) ==
                  {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]};
        check(C_WIRE, ok, $sformatf("frame of %0d bytes after the SFD is malformed", frame.size()));
        tx_frames.push_back(frame);
        check(C_PINS_IDLE, tx_frames.size() <= tx_expected_frames,
              $sformatf("frame %0d sent, %0d expected", tx_frames.size(), tx_expected_frames));
    endtask

    task automatic wait_ref(input int cycles);
        repeat (cycles) @(posedge ref_clk);
    endtask

    // Wait for the next transmitted frame, or give up after a time-out
    task automatic next_tx(output bytes_t frame, output bit found);
        int waited = 0;
        tx_expected_frames++;
        while (tx_frames.size() == 0 && waited < 20000) begin
            @(posedge ref_clk);
            waited++;
        end
        found = tx_frames.size() != 0;
        // The counter event of a frame comes a cycle or two after TX_EN falls
        wait_ref(4);
        if (found)
            frame = tx_frames.pop_front();
        else
            tx_expected_frames--;
    endtask

    // The expected reply is built once the frame is out, so the engine has written its reply
    task automatic expect_reply(input int id, input bit [15:0] peer_port, input string what);
        bytes_t got;
        bit found;
        string difference;
        next_tx(got, found);
        if (!found) begin
            check(id, 0, {what, ": no frame sent"});
            return;
        end
        difference = first_difference(got, udp_reply(peer_port, engine_reply));
        check(id, difference == "", {what, ": ", difference});
    endtask

    function automatic string first_difference(input bytes_t got, input bytes_t want);
        if (got.size() != want.size())
            return $sformatf("length %0d, expected %0d", got.size(), want.size());
        foreach (want[i])
            if (got[i] != want[i])
                return $sformatf("byte %0d is %02h, expected %02h", i, got[i], want[i]);
        return "";
    endfunction

    task automatic expect_tx(input int id, input bytes_t want, input string what);
        bytes_t got;
        bit found;
        string difference;
        next_tx(got, found);
        if (!found) begin
            check(id, 0, {what, ": no frame sent"});
            return;
        end
        difference = first_difference(got, want);
        check(id, difference == "", {what, ": ", difference});
    endtask

    // STUB COMMAND ENGINE
    // Takes each command, reads its payload back, and writes a reply made of the header with
    // bit 7 set in the opcode and engine_reply_words data words, unless told to replay or hold.
    int     engine_hold = 0;
    int     engine_replay = 0;               // send the reply area again without writing it
    int     engine_no_reply = 0;
    int     engine_reply_words = 2;
    int     engine_commands = 0;
    bytes_t engine_payloads[$];
    bytes_t engine_reply;
    int     engine_reply_bytes = 0;
    bit [31:0] engine_ip;
    bit [15:0] engine_port;
    int     engine_length;

    initial begin
        forever begin
            @(posedge ref_clk);
            #0.1;
            if (cmd_valid) begin
                automatic bytes_t payload;
                repeat ($urandom % 4) @(posedge ref_clk);
                #0.1;
                engine_ip = cmd_source_ip;
                engine_port = cmd_source_port;
                engine_length = cmd_length;
                cmd_take = 1'b1;
                cmd_rd_addr = 0;
                @(posedge ref_clk);
                #0.1;
                cmd_take = 1'b0;
                cmd_rd_addr = 1;
                @(posedge ref_clk);
                #0.1;
                for (int i = 0; i < engine_length; i++) begin
                    cmd_rd_addr = i + 2;
                    payload.push_back(cmd_rd_data);
                    @(posedge ref_clk);
                    #0.1;
                    check(C_READ_TIMING, cmd_valid == 1'b0, "cmd_valid still high after cmd_take");
                end
                // Out of order reads, each byte exactly two cycles after its address
                for (int i = 0; i < 8 && i < engine_length; i++) begin
                    automatic int at = $urandom % engine_length;
                    cmd_rd_addr = at;
                    @(posedge ref_clk);
                    #0.1;
                    cmd_rd_addr = $urandom % engine_length;
                    @(posedge ref_clk);
                    #0.1;
                    check(C_READ_TIMING, cmd_rd_data == payload[at],
                          $sformatf("byte %0d read %02h, first read %02h", at, cmd_rd_data, payload[at]));
                end
                engine_payloads.push_back(payload);
                engine_commands++;
                while (engine_hold)
                    @(posedge ref_clk);
                #0.1;
                if (!engine_replay && !engine_no_reply) begin
                    engine_reply.delete();
                    for (int i = 0; i < 16 && i < payload.size(); i++)
                        engine_reply.push_back(payload[i]);
                    while (engine_reply.size() < 16)
                        engine_reply.push_back(0);
                    engine_reply[2] = engine_reply[2] | 8'h80;
                    for (int i = 0; i < 4 * engine_reply_words; i++)
                        engine_reply.push_back($urandom);
                    foreach (engine_reply[i]) begin
                        reply_wr = 1'b1;
                        reply_wr_addr = i;
                        reply_wr_data = engine_reply[i];
                        @(posedge ref_clk);
                        #0.1;
                        reply_wr = 1'b0;
                        if ($urandom % 4 == 0) begin
                            @(posedge ref_clk);
                            #0.1;
                        end
                    end
                    engine_reply_bytes = engine_reply.size();
                end
                cmd_done = 1'b1;
                reply_send = !engine_no_reply;
                reply_length = engine_reply_bytes;
                @(posedge ref_clk);
                #0.1;
                cmd_done = 1'b0;
                reply_send = 1'b0;
            end
        end
    end

    // HOSTS
    localparam [47:0] HOST_MAC = 48'h0016_3E11_2233;
    localparam [31:0] HOST_IP = 32'hC0A8_0105;
    localparam [47:0] OTHER_MAC = 48'h024D_4300_0002;
    localparam [31:0] OTHER_IP = 32'hC0A8_01C9;
    localparam [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;

    int identification = 0;                  // expected in the next IPv4 reply
    int sequence_number = 1;

    // Built aside, so a frame under construction in packet is left alone
    function automatic bytes_t command_payload(input int sequence_number, input int words);
        bytes_t payload = '{8'h4D, 8'h43, 8'h01, words[7:0]};
        for (int i = 3; i >= 0; i--)
            payload.push_back(sequence_number >> (8 * i));
        payload.push_back(0);
        payload.push_back(0);
        payload.push_back(8'h30);
        payload.push_back(8'h40);
        for (int i = 0; i < 4; i++)
            payload.push_back(0);
        for (int i = 0; i < 4 * words; i++)
            payload.push_back($urandom);
        return payload;
    endfunction

    function automatic bytes_t read_payload(input int sequence_number, input bit [15:0] address);
        bytes_t payload = '{8'h4D, 8'h43, 8'h01, 8'h01};
        for (int i = 3; i >= 0; i--)
            payload.push_back(sequence_number >> (8 * i));
        payload.push_back(0);
        payload.push_back(0);
        payload.push_back(address[15:8]);
        payload.push_back(address[7:0]);
        for (int i = 0; i < 4; i++)
            payload.push_back(0);
        return payload;
    endfunction

    function automatic void build_arp_request(input bit [47:0] destination, input bit [47:0] sender_mac,
                                     input bit [31:0] sender_ip, input bit [31:0] target_ip,
                                     input int operation);
        ethernet(destination, sender_mac, 16'h0806);
        arp(operation, sender_mac, sender_ip, 48'h0, target_ip);
        finish(0);
    endfunction

    function automatic bytes_t arp_reply(input bit [47:0] peer_mac, input bit [31:0] peer_ip);
        ethernet(peer_mac, mac_address, 16'h0806);
        arp(2, mac_address, ip_address, peer_mac, peer_ip);
        finish(0);
        return packet;
    endfunction

    function automatic void build_udp(input bit [47:0] destination, input bit [31:0] destination_ip,
                             input bit [15:0] source_port, input bit [15:0] destination_port,
                             input bytes_t payload, input int checksum_mode, input bit bad_fcs);
        ethernet(destination, HOST_MAC, 16'h0800);
        ipv4(17, HOST_IP, destination_ip, 8 + payload.size(), $urandom, 0, 16'h4000);
        udp(source_port, destination_port, payload, checksum_mode);
        finish(bad_fcs);
    endfunction

    function automatic bytes_t udp_reply(input bit [15:0] peer_port, input bytes_t payload);
        ethernet(HOST_MAC, mac_address, 16'h0800);
        ipv4(17, ip_address, HOST_IP, 8 + payload.size(), identification, 0, 0);
        put16(udp_port);
        put16(peer_port);
        put16(8 + payload.size());
        put16(0);
        put_bytes(payload);
        finish(0);
        identification++;
        return packet;
    endfunction

    function automatic void build_echo(input bytes_t data, input bit bad_checksum);
        ethernet(mac_address, HOST_MAC, 16'h0800);
        ipv4(1, HOST_IP, ip_address, 4 + data.size(), $urandom, 0, 0);
        icmp(8, data, bad_checksum);
        finish(0);
    endfunction

    function automatic bytes_t echo_reply(input bytes_t data);
        ethernet(HOST_MAC, mac_address, 16'h0800);
        ipv4(1, ip_address, HOST_IP, 4 + data.size(), identification, 0, 0);
        icmp(0, data, 0);
        finish(0);
        identification++;
        return packet;
    endfunction

    // Wait until the stub engine has taken count commands in all, or fail after a time-out
    task automatic wait_commands(input int count, input string what);
        int waited = 0;
        while (engine_commands < count && waited < 20000) begin
            @(posedge ref_clk);
            waited++;
        end
        check(C_COMMAND, engine_commands >= count, {what, ": command not handed to the engine"});
    endtask

    // A command sent, handed to the stub engine, and its reply checked on the wire
    task automatic command_round(input int words, input int reply_words, input string what);
        bytes_t payload = command_payload(sequence_number++, words);
        bytes_t frame;
        int taken_before = engine_commands;
        bit [15:0] port = 16'd40000 + ($urandom % 1000);
        engine_reply_words = reply_words;
        build_udp(mac_address, ip_address, port, udp_port, payload, 1, 0);
        frame = packet;
        mark_events();
        send(frame);
        wait_ref(200);
        wait_commands(taken_before + 1, what);
        check(C_COMMAND, engine_length == payload.size() && engine_ip == HOST_IP && engine_port == port,
              $sformatf("%s: length %0d ip %08h port %0d", what, engine_length, engine_ip, engine_port));
        check(C_PAYLOAD, first_difference(engine_payloads[$], payload) == "",
              {what, ": ", first_difference(engine_payloads[$], payload)});
        expect_reply(C_REPLY, port, what);
        wait_ref(20);
        expect_events('{EV_FRAMES, EV_TX}, what);
    endtask

    // A frame that must be dropped with the given events and no reply
    task automatic drop_case(input bytes_t frame, input int expected[$], input string what,
                             input int error_index = -1);
        int sent_before = tx_frames.size();
        mark_events();
        add_frame(frame, 7, error_index);
        add_idle(12);
        play();
        wait_ref(300);
        expect_events(expected, what);
        check(C_NO_TX, tx_frames.size() == sent_before, {what, ": a frame was sent"});
    endtask

    // A command frame with RX_ER on one byte of its preamble and SFD: one CRC error event, nothing
    // handed to the engine and nothing sent. A reply that does go out is taken off the queue, with
    // its IPv4 identification, so the rounds after it are judged on their own.
    task automatic header_error_case(input bytes_t frame, input int position);
        int sent_before = tx_frames.size();
        int taken_before = engine_commands;
        int got[11];
        bit only_crc = 1;
        mark_events();
        add_frame(frame, 7, -1, position);
        add_idle(12);
        play();
        wait_ref(3000);
        for (int i = 0; i < 11; i++) begin
            got[i] = events[i] - events_mark[i];
            if (got[i] != (i == EV_CRC ? 1 : 0))
                only_crc = 0;
        end
        check(C_HEADER_ER, only_crc && engine_commands == taken_before && tx_frames.size() == sent_before,
              $sformatf("RX_ER on burst byte %0d: %0d commands handed over, %0d frames sent, events%s",
                        position, engine_commands - taken_before, tx_frames.size() - sent_before,
                        event_text(got)));
        while (tx_frames.size() > sent_before) begin
            void'(tx_frames.pop_back());
            identification++;
        end
    endtask

    // Eight 8'h55 bytes with RX_ER on one of them, then RX_DV falls: no event, nothing handed over
    task automatic no_sfd_burst(input int position);
        int sent_before = tx_frames.size();
        int taken_before = engine_commands;
        int got[11];
        bit quiet = 1;
        mark_events();
        for (int i = 0; i < 8; i++)
            stream.push_back('{reset: 1'b0, dv: 1'b1, er: i == position, data: 8'h55});
        add_idle(12);
        play();
        wait_ref(300);
        for (int i = 0; i < 11; i++) begin
            got[i] = events[i] - events_mark[i];
            if (got[i] != 0)
                quiet = 0;
        end
        check(C_NO_SFD_BURST, quiet && engine_commands == taken_before && tx_frames.size() == sent_before,
              $sformatf("RX_ER on burst byte %0d: %0d commands handed over, %0d frames sent, events%s",
                        position, engine_commands - taken_before, tx_frames.size() - sent_before,
                        event_text(got)));
    endtask

    // MAIN SEQUENCE
    bytes_t data;
    bytes_t frame;
    bytes_t want;
    bytes_t payload;
    bytes_t saved_reply;
    bit     found;

    initial begin
        $display("mgmt_net testbench, receive clock %0d ppm, seed %0d", PPM, SEED);
        void'($urandom(SEED));
        #1;
        ref_rst = 1'b1;
        rx_rst = 1'b1;
        #99;
        @(posedge ref_clk);
        #0.5;
        ref_rst = 1'b0;
        add_idle(4);
        stream[3].reset = 1'b0;
        for (int i = 0; i < 3; i++)
            stream[i].reset = 1'b1;
        play();
        add_idle(20);
        play();
        wait_ref(20);

        // ARP
        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
        mark_events();
        send(packet);
        expect_tx(C_ARP, arp_reply(HOST_MAC, HOST_IP), "broadcast ARP request");
        wait_ref(20);
        expect_events('{EV_FRAMES, EV_ARP, EV_TX}, "ARP request");

        build_arp_request(mac_address, HOST_MAC, HOST_IP, ip_address, 1);
        mark_events();
        send(packet);
        expect_tx(C_ARP, arp_reply(HOST_MAC, HOST_IP), "unicast ARP request");
        wait_ref(20);
        expect_events('{EV_FRAMES, EV_ARP, EV_TX}, "unicast ARP request");

        // UDP COMMANDS
        command_round(0, 2, "READ header only");
        command_round(3, 64, "burst read reply of 272 bytes");
        command_round(64, 0, "write of 64 words");
        command_round(1, 120, "reply of 496 bytes");

        // Retry: the engine sends the reply area again without writing it
        saved_reply = engine_reply;
        engine_replay = 1;
        payload = engine_payloads[$];
        build_udp(mac_address, ip_address, 16'd40001, udp_port, payload, 1, 0);
        mark_events();
        send(packet);
        expect_tx(C_RETRY, udp_reply(16'd40001, saved_reply), "retry");
        wait_ref(20);
        expect_events('{EV_FRAMES, EV_TX}, "retry");
        engine_replay = 0;

        // ECHO
        for (int i = 0; i < 6; i++) begin
            automatic int sizes[6] = '{18, 19, 56, 57, 100, 1001};
            data = random_bytes(sizes[i]);
            build_echo(data, 0);
            mark_events();
            send(packet);
            expect_tx(C_ICMP, echo_reply(data), $sformatf("echo of %0d data bytes", sizes[i]));
            wait_ref(20);
            expect_events('{EV_FRAMES, EV_ICMP, EV_TX}, "echo");
        end
        data = random_bytes(1518 - 14 - 20 - 4 - 4);
        build_echo(data, 0);
        check(C_ICMP_LONG, packet.size() == 1518, $sformatf("request of %0d bytes", packet.size()));
        mark_events();
        send(packet);
        expect_tx(C_ICMP_LONG, echo_reply(data), "echo in a 1,518-byte frame");
        wait_ref(20);
        expect_events('{EV_FRAMES, EV_ICMP, EV_TX}, "long echo");

        // The reply area survives ARP and echo replies
        engine_replay = 1;
        build_udp(mac_address, ip_address, 16'd40002, udp_port, payload, 1, 0);
        send(packet);
        expect_tx(C_REPLY_KEPT, udp_reply(16'd40002, saved_reply), "replay after ARP and echo");
        engine_replay = 0;
        wait_ref(20);

        // DROPS
        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
        frame = packet;
        frame[63] = frame[63] ^ 8'h01;
        drop_case(frame, '{EV_CRC}, "bad FCS");

        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
        drop_case(packet, '{EV_CRC}, "RX_ER in mid frame", 30);

        // READ of one word at 16'h0000 with RX_ER on each byte from the first of the burst
        // through the SFD, with commands before and after
        for (int position = 0; position < 8; position++) begin
            command_round(1, 1, $sformatf("command before RX_ER on burst byte %0d", position));
            build_udp(mac_address, ip_address, 16'd40040, udp_port, read_payload(sequence_number++, 16'h0000), 1, 0);
            header_error_case(packet, position);
        end
        command_round(1, 1, "command after the RX_ER bursts");
        for (int position = 0; position < 8; position++)
            no_sfd_burst(position);
        command_round(1, 1, "command after the bursts without an SFD");

        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
        frame = packet;
        packet = frame[0:58];
        finish_unpadded();
        check(C_EVENTS, packet.size() == 63, "runt length");
        drop_case(packet, '{EV_LENGTH}, "runt of 63 bytes");

        data = random_bytes(1518 - 14 - 20 - 4 - 4 + 1);
        build_echo(data, 0);
        drop_case(packet, '{EV_LENGTH}, "echo in a 1,519-byte frame");

        build_udp(OTHER_MAC, ip_address, 16'd40000, udp_port, command_payload(99, 1), 1, 0);
        drop_case(packet, '{EV_FRAMES, EV_ADDRESS}, "another MAC address");

        build_udp(BROADCAST, ip_address, 16'd40000, udp_port, command_payload(99, 1), 1, 0);
        drop_case(packet, '{EV_FRAMES, EV_ADDRESS}, "UDP to the broadcast address");

        build_udp(mac_address, OTHER_IP, 16'd40000, udp_port, command_payload(99, 1), 1, 0);
        drop_case(packet, '{EV_FRAMES, EV_ADDRESS}, "another IPv4 address");

        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, OTHER_IP, 1);
        drop_case(packet, '{EV_FRAMES, EV_ADDRESS}, "ARP for another address");

        build_arp_request(mac_address, HOST_MAC, HOST_IP, ip_address, 2);
        drop_case(packet, '{EV_FRAMES, EV_PROTOCOL}, "ARP reply");

        ethernet(mac_address, HOST_MAC, 16'h86DD);
        put_bytes(random_bytes(60));
        finish(0);
        drop_case(packet, '{EV_FRAMES, EV_PROTOCOL}, "another EtherType");

        ethernet(mac_address, HOST_MAC, 16'h0800);
        ipv4(6, HOST_IP, ip_address, 30, 7, 0, 0);
        put_bytes(random_bytes(30));
        finish(0);
        drop_case(packet, '{EV_FRAMES, EV_PROTOCOL}, "TCP");

        ethernet(mac_address, HOST_MAC, 16'h0800);
        ipv4(17, HOST_IP, ip_address, 8 + 20, 7, 1, 0);
        put16(40000);
        put16(udp_port);
        put16(28);
        put16(0);
        put_bytes(command_payload(99, 1));
        finish(0);
        drop_case(packet, '{EV_FRAMES, EV_PROTOCOL}, "IPv4 with options");

        ethernet(mac_address, HOST_MAC, 16'h0800);
        ipv4(17, HOST_IP, ip_address, 8 + 20, 7, 0, 16'h2000);
        udp(40000, udp_port, command_payload(99, 1), 1);
        finish(0);
        drop_case(packet, '{EV_FRAMES, EV_PROTOCOL}, "first fragment");

        ethernet(mac_address, HOST_MAC, 16'h0800);
        ipv4(17, HOST_IP, ip_address, 8 + 20, 7, 0, 16'h0010);
        udp(40000, udp_port, command_payload(99, 1), 1);
        finish(0);
        drop_case(packet, '{EV_FRAMES, EV_PROTOCOL}, "later fragment");

        data = random_bytes(40);
        ethernet(mac_address, HOST_MAC, 16'h0800);
        ipv4(1, HOST_IP, ip_address, 4 + 40, 7, 0, 0);
        icmp(13, data, 0);
        finish(0);
        drop_case(packet, '{EV_FRAMES, EV_PROTOCOL}, "ICMP timestamp request");

        build_udp(mac_address, ip_address, 16'd40000, udp_port, command_payload(99, 1), 1, 0);
        packet[24] ^= 8'h40;
        packet = packet[0:packet.size() - 5];
        finish(0);
        drop_case(packet, '{EV_FRAMES, EV_CHECKSUM}, "bad IPv4 header checksum");

        build_echo(random_bytes(30), 1);
        drop_case(packet, '{EV_FRAMES, EV_CHECKSUM}, "bad ICMP checksum");

        build_udp(mac_address, ip_address, 16'd40000, udp_port, command_payload(99, 1), 2, 0);
        drop_case(packet, '{EV_FRAMES, EV_CHECKSUM}, "bad UDP checksum");

        build_udp(mac_address, ip_address, 16'd40000, udp_port + 16'd1, command_payload(99, 1), 1, 0);
        drop_case(packet, '{EV_FRAMES, EV_PORT}, "another UDP port");

        build_udp(mac_address, ip_address, 16'd40000, 16'd53, command_payload(99, 1), 0, 0);
        drop_case(packet, '{EV_FRAMES, EV_PORT}, "another UDP port, no checksum");

        build_udp(mac_address, ip_address, 16'd40000, udp_port ^ 16'h0100, command_payload(99, 1), 1, 0);
        drop_case(packet, '{EV_FRAMES, EV_PORT}, "UDP port differing in its first byte");

        // A UDP checksum of zero is not checked
        begin
            automatic bytes_t p = command_payload(sequence_number++, 2);
            build_udp(mac_address, ip_address, 16'd40003, udp_port, p, 0, 0);
            mark_events();
            send(packet);
            expect_reply(C_REPLY, 16'd40003, "command without UDP checksum");
            check(C_PAYLOAD, first_difference(engine_payloads[$], p) == "", "command without UDP checksum");
            wait_ref(20);
            expect_events('{EV_FRAMES, EV_TX}, "command without UDP checksum");
        end

        // BUSY
        // The engine holds the first command, the second waits in the other slot, and a third
        // command and an ARP request find no slot.
        begin
            automatic bytes_t first = command_payload(sequence_number++, 1);
            automatic bytes_t second = command_payload(sequence_number++, 2);
            automatic bytes_t first_reply;
            automatic int taken_before = engine_commands;
            engine_hold = 1;
            engine_reply_words = 1;
            mark_events();
            build_udp(mac_address, ip_address, 16'd40010, udp_port, first, 1, 0);
            send(packet);
            build_udp(mac_address, ip_address, 16'd40011, udp_port, second, 1, 0);
            send(packet);
            wait_ref(100);
            expect_events('{EV_FRAMES, EV_FRAMES}, "two commands held");
            build_udp(mac_address, ip_address, 16'd40012, udp_port, command_payload(99, 1), 1, 0);
            drop_case(packet, '{EV_FRAMES, EV_BUSY}, "third command while two are held");
            build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
            drop_case(packet, '{EV_FRAMES, EV_BUSY}, "ARP while two commands are held");
            build_arp_request(BROADCAST, HOST_MAC, HOST_IP, OTHER_IP, 1);
            drop_case(packet, '{EV_FRAMES, EV_ADDRESS}, "ARP for another address while busy");
            check(C_BUSY_ORDER, engine_commands == taken_before + 1, "first command not taken alone");
            engine_hold = 0;
            wait_ref(10);
            wait_commands(taken_before + 1, "first held command");
            wait_ref(50);
            first_reply = engine_reply;
            check(C_BUSY_ORDER, first_difference(engine_payloads[$], first) == "", "first command payload");
            expect_tx(C_BUSY_ORDER, udp_reply(16'd40010, first_reply), "first held command");
            wait_commands(taken_before + 2, "second held command");
            check(C_BUSY_ORDER, first_difference(engine_payloads[$], second) == "", "second command payload");
            wait_ref(100);
            expect_reply(C_BUSY_ORDER, 16'd40011, "second held command");
        end

        // An echo is answered while the engine works on a command
        begin
            automatic bytes_t p = command_payload(sequence_number++, 4);
            automatic int taken_before = engine_commands;
            engine_hold = 1;
            build_udp(mac_address, ip_address, 16'd40020, udp_port, p, 1, 0);
            send(packet);
            wait_commands(taken_before + 1, "command ahead of an echo");
            data = random_bytes(200);
            build_echo(data, 0);
            send(packet);
            expect_tx(C_ECHO_DURING_COMMAND, echo_reply(data), "echo while a command is held");
            engine_hold = 0;
            expect_reply(C_ECHO_DURING_COMMAND, 16'd40020, "command after the echo");
        end

        // Back-to-back requests at the minimum gap
        mark_events();
        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
        add_frame(packet, 7, -1);
        add_idle(12);
        data = random_bytes(26);
        build_echo(data, 0);
        add_frame(packet, 7, -1);
        add_idle(12);
        play();
        expect_tx(C_ARP, arp_reply(HOST_MAC, HOST_IP), "ARP at minimum gap");
        expect_tx(C_ICMP, echo_reply(data), "echo at minimum gap");
        wait_ref(20);
        expect_events('{EV_FRAMES, EV_FRAMES, EV_ARP, EV_ICMP, EV_TX, EV_TX}, "minimum gap");

        // An ARP reply waits behind a long echo reply and follows it at the minimum gap
        mark_events();
        data = random_bytes(1472);
        build_echo(data, 0);
        add_frame(packet, 7, -1);
        add_idle(12);
        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
        add_frame(packet, 7, -1);
        add_idle(12);
        play();
        expect_tx(C_ICMP_LONG, echo_reply(data), "long echo ahead of an ARP reply");
        expect_tx(C_ARP, arp_reply(HOST_MAC, HOST_IP), "ARP reply behind a long echo reply");
        check(C_GAP, tx_gaps.size() != 0 && tx_gaps[$] <= 14,
              $sformatf("gap of %0d cycles between queued replies", tx_gaps.size() != 0 ? tx_gaps[$] : -1));
        if (tx_gaps.size() != 0)
            $display("gap between queued replies: %0d cycles", tx_gaps[$]);
        wait_ref(20);
        expect_events('{EV_FRAMES, EV_FRAMES, EV_ICMP, EV_ARP, EV_TX, EV_TX}, "queued replies");

        // RECEIVE RESET
        // The reset starts at byte `at` of an ARP request (negative: in the preamble) and ends
        // in the cycle taken_before the next request's preamble.
        for (int i = 0; i < 6; i++) begin
            automatic int offsets[6] = '{-5, 2, 3, 8, 30, 63};
            automatic int at = offsets[i];
            automatic int start;
            mark_events();
            build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
            add_frame(packet, 7, -1);
            start = 8 + at;
            add_idle(12);
            for (int k = start; k < stream.size(); k++)
                stream[k].reset = 1'b1;
            build_arp_request(BROADCAST, OTHER_MAC, HOST_IP + 1, ip_address, 1);
            add_frame(packet, 7, -1);
            add_idle(12);
            play();
            expect_tx(C_RESET_FIRST, arp_reply(OTHER_MAC, HOST_IP + 1),
                      $sformatf("request after a reset from byte %0d", at));
            wait_ref(40);
            if (at < 0)
                expect_events('{EV_FRAMES, EV_ARP, EV_TX}, "receive reset in the preamble");
            else begin
                automatic int got = events[EV_CRC] - events_mark[EV_CRC];
                check(C_RESET_CUT, got == 1, $sformatf("reset from byte %0d: %0d CRC errors", at, got));
                expect_events('{EV_CRC, EV_FRAMES, EV_ARP, EV_TX}, $sformatf("receive reset from byte %0d", at));
            end
        end

        // Resets near the SFD and just after the frame end: received or counted, never both
        for (int at = -2; at <= 78; at++) begin
            int start;
            int crc_errors;
            int replies;
            if (at == 5)
                at = 60;
            mark_events();
            build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
            add_frame(packet, 7, -1);
            add_idle(20);
            start = 8 + at;
            for (int k = start; k < start + 6; k++)
                stream[k].reset = 1'b1;
            add_idle(12);
            play();
            wait_ref(200);
            crc_errors = events[EV_CRC] - events_mark[EV_CRC];
            replies = events[EV_ARP] - events_mark[EV_ARP];
            // Counted as cut once the SFD has been in the input register for a cycle
            check(C_RESET_EDGE, at <= 0 ? crc_errors == 0 && replies == 0
                                : at <= 65 ? crc_errors == 1 && replies == 0 : crc_errors + replies == 1,
                  $sformatf("reset from byte %0d: %0d CRC errors, %0d replies", at, crc_errors, replies));
            tx_expected_frames += replies;
            while (tx_frames.size() != 0) begin
                frame = tx_frames.pop_front();
                check(C_RESET_EDGE, first_difference(frame, arp_reply(HOST_MAC, HOST_IP)) == "",
                      "reply near a reset");
            end
        end

        // Shortest preamble taken after a receive reset, with and without a cut frame to report
        for (int cut = 0; cut < 2; cut++)
            for (int preamble = 1; preamble <= 7; preamble++) begin
                automatic int replies;
                mark_events();
                build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
                add_frame(packet, 7, -1);
                add_idle(40);
                for (int k = cut ? 40 : 100; k < stream.size(); k++)
                    stream[k].reset = 1'b1;
                build_arp_request(BROADCAST, OTHER_MAC, HOST_IP + 1, ip_address, 1);
                add_frame(packet, preamble, -1);
                add_idle(12);
                play();
                wait_ref(300);
                replies = events[EV_ARP] - events_mark[EV_ARP];
                tx_expected_frames += replies;
                while (tx_frames.size() != 0)
                    frame = tx_frames.pop_front();
                $display("preamble %0d after a reset %0s a frame: %0d replies, %0d CRC errors", preamble,
                         cut ? "inside" : "outside", replies, events[EV_CRC] - events_mark[EV_CRC]);
                // The SFD is taken from the fifth cycle after the reset ends
                check(C_RESET_FIRST, preamble < 4 || replies == (cut ? 1 : 2),
                      $sformatf("preamble of %0d after a reset: %0d replies", preamble, replies));
            end

        // A reset that ends in mid frame, which is then ignored to its end
        mark_events();
        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
        add_frame(packet, 7, -1);
        for (int k = 20; k < 30; k++)
            stream[k].reset = 1'b1;
        add_idle(12);
        build_arp_request(BROADCAST, OTHER_MAC, HOST_IP + 1, ip_address, 1);
        add_frame(packet, 7, -1);
        add_idle(12);
        play();
        expect_tx(C_RESET_FIRST, arp_reply(OTHER_MAC, HOST_IP + 1), "request after a reset released in mid frame");
        wait_ref(40);
        expect_events('{EV_CRC, EV_FRAMES, EV_ARP, EV_TX}, "reset released in mid frame");

        // STOPPED RECEIVE CLOCK
        mark_events();
        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
        add_frame(packet, 7, -1);
        add_idle(12);
        stop_at = 30;
        stop_ns = 3000.0;
        fork
            play();
            begin
                #1500;
                check(C_STOPPED, events[EV_CRC] - events_mark[EV_CRC] == 1, "frame not counted while the clock is stopped");
            end
        join
        build_arp_request(BROADCAST, OTHER_MAC, HOST_IP + 2, ip_address, 1);
        send(packet);
        expect_tx(C_STOPPED, arp_reply(OTHER_MAC, HOST_IP + 2), "request after the clock came back");
        wait_ref(40);
        expect_events('{EV_CRC, EV_FRAMES, EV_ARP, EV_TX}, "stopped clock");

        // The clock stops, the frame times out, and a reset comes while it is still stopped
        mark_events();
        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
        add_frame(packet, 7, -1);
        for (int k = 30; k < 40; k++)
            stream[k].reset = 1'b1;
        add_idle(12);
        stop_at = 30;
        stop_ns = 3000.0;
        play();
        build_arp_request(BROADCAST, OTHER_MAC, HOST_IP + 3, ip_address, 1);
        send(packet);
        expect_tx(C_STOPPED_RESET, arp_reply(OTHER_MAC, HOST_IP + 3), "request after stop and reset");
        wait_ref(40);
        check(C_STOPPED_RESET, events[EV_CRC] - events_mark[EV_CRC] == 1,
              $sformatf("%0d CRC errors", events[EV_CRC] - events_mark[EV_CRC]));
        expect_events('{EV_CRC, EV_FRAMES, EV_ARP, EV_TX}, "stopped clock and reset");

        // REFERENCE RESET
        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
        add_frame(packet, 7, -1);
        add_idle(12);
        fork
            play();
            begin
                repeat (30) @(posedge rx_clk);
                #0.3;
                ref_rst = 1'b1;
                repeat (4) @(posedge ref_clk);
                #0.5;
                ref_rst = 1'b0;
            end
        join
        identification = 0;
        wait_ref(40);
        mark_events();
        build_arp_request(BROADCAST, OTHER_MAC, HOST_IP + 4, ip_address, 1);
        send(packet);
        expect_tx(C_REF_RESET, arp_reply(OTHER_MAC, HOST_IP + 4), "request after a reference reset");
        data = random_bytes(30);
        build_echo(data, 0);
        send(packet);
        expect_tx(C_REF_RESET, echo_reply(data), "echo after a reference reset");
        wait_ref(40);
        expect_events('{EV_FRAMES, EV_ARP, EV_TX, EV_FRAMES, EV_ICMP, EV_TX}, "after reference reset");

        // SETTINGS
        #(DRIVE_DELAY);
        mac_address = 48'h0200_0000_00AA;
        ip_address = 32'h0A00_0001;
        udp_port = 16'd7000;
        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, 32'hC0A8_01C8, 1);
        drop_case(packet, '{EV_FRAMES, EV_ADDRESS}, "ARP for the old address");
        build_arp_request(BROADCAST, HOST_MAC, HOST_IP, ip_address, 1);
        mark_events();
        send(packet);
        expect_tx(C_SETTINGS, arp_reply(HOST_MAC, HOST_IP), "ARP for the new address");
        build_udp(mac_address, ip_address, 16'd40030, udp_port, command_payload(sequence_number++, 1), 1, 0);
        send(packet);
        expect_reply(C_SETTINGS, 16'd40030, "command to the new port");
        wait_ref(20);
        expect_events('{EV_FRAMES, EV_ARP, EV_TX, EV_FRAMES, EV_TX}, "new settings");

        wait_ref(200);
        check(C_PINS_IDLE, tx_frames.size() == 0 && tx_ctl_rise == 1'b0, "frames left over at the end");
        $display("least receive FIFO room seen: %0d words", fifo_least_free);
        check(C_FIFO_ROOM, fifo_least_free >= 6, $sformatf("only %0d words free", fifo_least_free));
        report();
    end

    initial begin
        #50_000_000;
        $display("FAIL time-out of the testbench");
        report();
    end

endmodule

`default_nettype wire
