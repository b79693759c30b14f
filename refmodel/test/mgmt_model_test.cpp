#include <cstdio>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "mgmt_model.h"
#include "refmodel.h"

using refmodel::append_fcs;
using refmodel::build_frame;
using refmodel::crc32;
using refmodel::fcs_good;
using namespace refmodel::mgmt;

// HARNESS
namespace {

int tests_passed = 0;
int tests_failed = 0;
bool current_ok = true;
const char* current_name = "";

void check(bool condition, const std::string& what) {
  if (condition) return;
  current_ok = false;
  std::printf("  FAIL %s: %s\n", current_name, what.c_str());
}

void run(const char* name, const std::function<void()>& body) {
  current_name = name;
  current_ok = true;
  body();
  if (current_ok) {
    tests_passed++;
    std::printf("pass %s\n", name);
  } else {
    tests_failed++;
    std::printf("FAIL %s\n", name);
  }
}

// Register bus with a fixed answer list; every access is recorded.
class ScriptedBus : public Bus {
 public:
  struct Access {
    bool write;
    uint16_t address;
    uint32_t data;
  };
  std::deque<BusAnswer> answers;
  std::vector<Access> seen;

  BusAnswer access(bool write, uint16_t address, uint32_t data) override {
    seen.push_back({write, address, data});
    if (answers.empty()) return BusAnswer{true, 0, false};
    BusAnswer answer = answers.front();
    answers.pop_front();
    return answer;
  }
};

const Endpoint kHost = {{0x02, 0x00, 0x00, 0x00, 0x00, 0x99}, 0xC0A80105, 40000};

std::vector<uint8_t> frame_for(const Command& command, bool udp_checksum = true) {
  return command_frame(kHost, Settings(), command_payload(command), udp_checksum);
}

Reply reply_of(const Outcome& outcome) {
  Reply reply;
  std::vector<uint8_t> payload;
  check(outcome.reply, "no reply predicted");
  check(udp_payload(outcome.frame, payload), "reply is not a UDP frame");
  check(parse_reply(payload, reply), "reply payload does not parse");
  return reply;
}

FlashLayout test_layout() {
  FlashLayout layout;
  layout.size = 1u << 20;
  layout.shipping_start = 0;
  layout.shipping_end = 0x40000;
  layout.primary_start = 0x80000;
  layout.slot_size = 0x40000;
  layout.jedec_id = 0xEF4018;
  return layout;
}

}  // namespace

// KNOWN ANSWERS
// Typed in from the usual IPv4 header example and the formats, not computed by the model.
void known_answers() {
  run("IPv4 header checksum of a typed-in header", [] {
    std::vector<uint8_t> header = {0x45, 0x00, 0x00, 0x73, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                                   0x00, 0x00, 0xC0, 0xA8, 0x00, 0x01, 0xC0, 0xA8, 0x00, 0xC7};
    check(internet_checksum(header.data(), header.size()) == 0xB861, "checksum");
    ReplyHeader fields;
    fields.identification = 0;
    fields.flags_fragment = 0x4000;
    fields.ttl = 0x40;
    check(ipv4_header(0xC0A80001, 0xC0A800C7, 17, 0x73 - 20, fields)[10] == 0xB8, "built header");
  });

  run("ARP reply, byte by byte", [] {
    Model model;
    ScriptedBus bus;
    Outcome outcome = model.receive(arp_request(kHost, 0xC0A801C8), bus);
    static const uint8_t expected[42] = {
        0x02, 0x00, 0x00, 0x00, 0x00, 0x99, 0x02, 0x4D, 0x43, 0x00, 0x00, 0x01, 0x08, 0x06,
        0x00, 0x01, 0x08, 0x00, 0x06, 0x04, 0x00, 0x02, 0x02, 0x4D, 0x43, 0x00, 0x00, 0x01,
        0xC0, 0xA8, 0x01, 0xC8, 0x02, 0x00, 0x00, 0x00, 0x00, 0x99, 0xC0, 0xA8, 0x01, 0x05};
    check(outcome.reply && outcome.frame.size() == 64, "64-byte reply");
    for (size_t i = 0; i < 42 && i < outcome.frame.size(); i++)
      check(outcome.frame[i] == expected[i], "byte " + std::to_string(i));
    for (size_t i = 42; i < 60 && i < outcome.frame.size(); i++)
      check(outcome.frame[i] == 0, "pad byte " + std::to_string(i));
    check(fcs_good(outcome.frame), "FCS");
    check(model.counter(Counter::ArpReplies) == 1 && model.counter(Counter::TxFrames) == 1 &&
              model.counter(Counter::RxFrames) == 1,
          "counters");
  });

  run("command header and reply header on the wire", [] {
    Command command;
    command.opcode = kWrite;
    command.count = 1;
    command.sequence = 0x01020304;
    command.address = 0x0004;
    command.argument = 0;
    command.data = {0xA5A55A5A};
    std::vector<uint8_t> payload = command_payload(command);
    static const uint8_t expected[20] = {0x4D, 0x43, 0x02, 0x01, 0x01, 0x02, 0x03,
                                         0x04, 0x00, 0x00, 0x00, 0x04, 0x00, 0x00,
                                         0x00, 0x00, 0xA5, 0xA5, 0x5A, 0x5A};
    check(payload.size() == 20, "20 bytes");
    for (size_t i = 0; i < 20 && i < payload.size(); i++)
      check(payload[i] == expected[i], "byte " + std::to_string(i));
    std::vector<uint8_t> frame = frame_for(command);
    check(frame.size() == 14 + 20 + 8 + 20 + 4, "frame length");
    check(get16(frame, 36) == 0x4D43 && get16(frame, 34) == 40000, "UDP ports");
  });
}

// RECEIVE FILTER
void receive_filter() {
  run("each drop reason moves its own counter", [] {
    Model model;
    ScriptedBus bus;
    Command read;
    read.sequence = 1;

    std::vector<uint8_t> bad_fcs = frame_for(read);
    bad_fcs.back() ^= 0x80;
    check(!model.receive(bad_fcs, bus).reply, "bad FCS answered");
    check(!model.receive(frame_for(read), bus, true).reply, "RX_ER answered");

    std::vector<uint8_t> runt = build_frame(60, 3);
    check(!model.receive(runt, bus).reply, "runt answered");

    std::vector<uint8_t> other = frame_for(read);
    other[5] ^= 1;
    other.resize(other.size() - 4);
    append_fcs(other);
    check(!model.receive(other, bus).reply, "other MAC answered");

    std::vector<uint8_t> checksum = frame_for(read);
    checksum[24] ^= 1;   // IPv4 header checksum
    checksum.resize(checksum.size() - 4);
    append_fcs(checksum);
    check(!model.receive(checksum, bus).reply, "bad IPv4 checksum answered");

    Endpoint host = kHost;
    Settings wrong_port;
    wrong_port.port = 0x4D44;
    check(!model.receive(command_frame(host, wrong_port, command_payload(read)), bus).reply,
          "wrong UDP port answered");

    std::vector<uint8_t> udp_bad = frame_for(read);
    udp_bad[14 + 20 + 8] ^= 0x10;   // a payload byte, so the UDP checksum is wrong
    udp_bad.resize(udp_bad.size() - 4);
    append_fcs(udp_bad);
    check(!model.receive(udp_bad, bus).reply, "bad UDP checksum answered");

    std::vector<uint8_t> no_magic = frame_for(read, false);
    no_magic[14 + 20 + 8] = 0;
    no_magic.resize(no_magic.size() - 4);
    append_fcs(no_magic);
    check(!model.receive(no_magic, bus).reply, "payload without magic answered");

    check(model.counter(Counter::RxCrcErrors) == 2, "RX_CRC_ERRORS");
    check(model.counter(Counter::RxLengthErrors) == 1, "RX_LENGTH_ERRORS");
    check(model.counter(Counter::RxDropAddress) == 1, "RX_DROP_ADDRESS");
    check(model.counter(Counter::RxDropChecksum) == 2, "RX_DROP_CHECKSUM");
    check(model.counter(Counter::RxDropPort) == 1, "RX_DROP_PORT");
    check(model.counter(Counter::CmdDropped) == 1, "CMD_DROPPED");
    check(model.counter(Counter::RxFrames) == 5, "RX_FRAMES");
    check(model.counter(Counter::TxFrames) == 0, "TX_FRAMES");
    check(bus.seen.empty(), "bus accessed for a dropped frame");
  });

  run("ICMP echo reply keeps the data and fixes the checksum", [] {
    Model model;
    ScriptedBus bus;
    std::vector<uint8_t> data(100);
    for (size_t i = 0; i < data.size(); i++) data[i] = uint8_t(i * 7);
    Outcome outcome = model.receive(icmp_echo(kHost, Settings(), 0x1234, 9, data), bus);
    check(outcome.reply && fcs_good(outcome.frame), "reply with a good FCS");
    check(outcome.frame.size() == 14 + 20 + 8 + 100 + 4, "length");
    check(outcome.frame[34] == 0 && get16(outcome.frame, 38) == 0x1234 &&
              get16(outcome.frame, 40) == 9,
          "type, identifier, sequence");
    check(ones_complement_sum(outcome.frame.data() + 34, 108) == 0xFFFF, "ICMP checksum");
    check(ones_complement_sum(outcome.frame.data() + 14, 20) == 0xFFFF, "IPv4 checksum");
    check(get32(outcome.frame, 26) == 0xC0A801C8 && get32(outcome.frame, 30) == kHost.ip, "addresses");
    check(model.counter(Counter::IcmpReplies) == 1, "ICMP_REPLIES");
  });
}

// COMMANDS
void commands() {
  run("READ returns the bus words and the count", [] {
    Model model;
    ScriptedBus bus;
    bus.answers = {{true, 0x11111111, false}, {true, 0x22222222, false}};
    Command read;
    read.sequence = 7;
    read.count = 2;
    read.address = 0x1100;
    Reply reply = reply_of(model.receive(frame_for(read), bus));
    check(reply.magic == kMagic && reply.opcode == 0x81 && reply.status == kDone, "header");
    check(reply.sequence == 7 && reply.address == 0x1100 && reply.result == 2, "fields");
    check(reply.data.size() == 2 && reply.data[0] == 0x11111111 && reply.data[1] == 0x22222222,
          "data");
    check(bus.seen.size() == 2 && bus.seen[1].address == 0x1104 && !bus.seen[1].write, "accesses");
    check(model.counter(Counter::CmdExecuted) == 1 && model.counter(Counter::TxFrames) == 1,
          "counters");
  });

  run("READ stops at a register error and returns the words before it", [] {
    Model model;
    ScriptedBus bus;
    bus.answers = {{true, 5, false}, {true, 0, true}, {true, 9, false}};
    Command read;
    read.sequence = 8;
    read.count = 3;
    read.address = 0x1000;
    Reply reply = reply_of(model.receive(frame_for(read), bus));
    check(reply.status == kRegisterError && reply.result == 1 && reply.data.size() == 1,
          "status 3, one word");
    check(bus.seen.size() == 2, "access after the error");
  });

  run("management counters read back exactly, this frame counted", [] {
    Model model;
    ScriptedBus bus;
    Command read;
    read.sequence = 1;
    read.count = 15;
    read.address = reg::counters;
    for (int i = 0; i < 15; i++) bus.answers.push_back({true, i == 0 ? 1u : 0u, false});
    Reply reply = reply_of(model.receive(frame_for(read), bus));
    check(model.mismatches().empty(), "register mismatch with the right values");
    check(reply.data.size() == 15 && reply.data[0] == 1 && reply.data[14] == 0, "RX_FRAMES 1");

    read.sequence = 2;
    for (int i = 0; i < 15; i++) bus.answers.push_back({true, 0, false});
    reply = reply_of(model.receive(frame_for(read), bus));
    check(!model.mismatches().empty() && model.mismatches()[0].kind == "register",
          "wrong counter values not flagged");
    check(reply.data[0] == 2 && reply.data[10] == 1 && reply.data[14] == 1,
          "reply carries the model's counters");
  });

  run("retry gets the stored reply and the write is done once", [] {
    Model model;
    ScriptedBus bus;
    Command write;
    write.opcode = kWrite;
    write.sequence = 0x55;
    write.address = reg::scratch;
    write.data = {0xCAFEF00D};
    Outcome first = model.receive(frame_for(write), bus);
    Outcome again = model.receive(frame_for(write), bus);
    check(first.reply && again.reply && again.replayed, "two replies, second replayed");
    std::vector<uint8_t> first_payload, again_payload;
    check(udp_payload(first.frame, first_payload) && udp_payload(again.frame, again_payload) &&
              first_payload == again_payload,
          "same reply payload");
    check(get16(again.frame, 18) == get16(first.frame, 18) + 1, "next IPv4 identification");
    check(bus.seen.size() == 1, "write performed twice");
    check(model.counter(Counter::CmdReplayed) == 1 && model.counter(Counter::CmdExecuted) == 1 &&
              model.counter(Counter::TxFrames) == 2,
          "counters");

    Endpoint other = kHost;
    other.port = 40001;
    model.receive(command_frame(other, Settings(), command_payload(write)), bus);
    check(bus.seen.size() == 2, "same sequence from another port is a new command");
  });

  run("malformed and unknown commands are rejected without data", [] {
    Model model;
    ScriptedBus bus;
    Command bad;
    bad.sequence = 1;
    bad.count = 65;
    check(reply_of(model.receive(frame_for(bad), bus)).status == kMalformed, "count 65");
    bad.sequence = 2;
    bad.count = 1;
    bad.address = 0x1002;
    check(reply_of(model.receive(frame_for(bad), bus)).status == kMalformed, "unaligned");
    bad.sequence = 3;
    bad.address = 0;
    bad.opcode = kWrite;
    check(reply_of(model.receive(frame_for(bad), bus)).status == kMalformed, "write without data");
    bad.sequence = 4;
    bad.opcode = 0x42;
    Reply reply = reply_of(model.receive(frame_for(bad), bus));
    check(reply.status == kUnknownOpcode && reply.data.empty() && reply.result == 0, "opcode 42");
    check(model.counter(Counter::CmdRejected) == 4 && model.counter(Counter::CmdExecuted) == 0,
          "counters");
    check(bus.seen.empty(), "bus accessed");
  });

  run("settings written apply from the next frame", [] {
    Model model;
    ScriptedBus bus;
    Command write;
    write.opcode = kWrite;
    write.sequence = 1;
    write.address = reg::udp_port;
    write.data = {0x1234};
    Outcome outcome = model.receive(frame_for(write), bus);
    check(get16(outcome.frame, 34) == 0x4D43, "reply from the old port");
    write.sequence = 2;
    check(!model.receive(frame_for(write), bus).reply, "old port still answered");
    check(model.counter(Counter::RxDropPort) == 1, "RX_DROP_PORT");
  });
}

// FLASH
void flash() {
  run("erase and program of the shipping image are refused and counted", [] {
    Model model;
    model.set_flash(test_layout());
    ScriptedBus bus;
    model.flash()->bytes()[0x100] = 0x5A;
    Command erase;
    erase.opcode = kFlashErase;
    erase.count = 0;
    erase.sequence = 1;
    erase.address = 0x10000;
    check(reply_of(model.receive(frame_for(erase), bus)).status == kRefused, "erase refused");
    Command program;
    program.opcode = kFlashProgram;
    program.sequence = 2;
    program.address = 0x100;
    program.data = {0};
    check(reply_of(model.receive(frame_for(program), bus)).status == kRefused, "program refused");
    check(model.flash()->byte(0x100) == 0x5A && model.flash()->byte(0x10000) == 0xFF,
          "shipping area changed");
    check(model.flash_refused() == 2, "FLASH_REFUSED");
  });

  run("reboot only after a good check of the primary image", [] {
    Model model;
    model.set_flash(test_layout());
    ScriptedBus bus;
    Command program;
    program.opcode = kFlashProgram;
    program.sequence = 1;
    program.address = 0x80000;
    program.count = 2;
    program.data = {0x01020304, 0x05060708};
    check(reply_of(model.receive(frame_for(program), bus)).status == kDone, "program");
    uint32_t crc = crc32(std::vector<uint8_t>{1, 2, 3, 4, 5, 6, 7, 8});

    Command reboot;
    reboot.opcode = kReboot;
    reboot.count = 0;
    reboot.sequence = 2;
    check(reply_of(model.receive(frame_for(reboot), bus)).status == kRefused, "reboot unchecked");

    Command check_command;
    check_command.opcode = kFlashCheck;
    check_command.sequence = 30;
    check_command.address = 0x90000;
    check_command.argument = 8;
    check_command.data = {crc32(std::vector<uint8_t>(8, 0xFF))};
    check(reply_of(model.receive(frame_for(check_command), bus)).status == kDone, "check elsewhere");
    reboot.sequence = 31;
    check(reply_of(model.receive(frame_for(reboot), bus)).status == kRefused,
          "reboot after a good check outside the primary image");

    check_command.sequence = 3;
    check_command.address = 0x80000;
    check_command.data = {crc ^ 1};
    Reply failed = reply_of(model.receive(frame_for(check_command), bus));
    check(failed.status == kCheckFailed && failed.result == crc, "wrong CRC fails");
    check_command.sequence = 4;
    check_command.data = {crc};
    check(reply_of(model.receive(frame_for(check_command), bus)).status == kDone, "good check");
    reboot.sequence = 5;
    check(reply_of(model.receive(frame_for(reboot), bus)).status == kDone && model.reboot_pending(),
          "reboot accepted");

    Command read;
    read.opcode = kFlashRead;
    read.sequence = 6;
    read.address = 0x80000;
    read.count = 2;
    Reply data = reply_of(model.receive(frame_for(read), bus));
    check(data.data.size() == 2 && data.data[0] == 0x01020304 && data.data[1] == 0x05060708,
          "flash order, first byte in [31:24]");
  });
}

// HISTOGRAM READS
void histogram_reads() {
  run("HIST_READ selects, reads two words a bin and packs 5 bytes a bin", [] {
    Model model;
    ScriptedBus bus;
    bus.answers = {{true, 0, false},
                   {true, 0x89ABCDEF, false}, {true, 0xFFFFFFFD, false},
                   {true, 0x00000001, false}, {true, 0x00000000, false}};
    Command read;
    read.opcode = kHistRead;
    read.sequence = 0x31;
    read.count = 2;
    read.address = 9;
    read.argument = 254;
    Outcome outcome = model.receive(frame_for(read), bus);
    std::vector<uint8_t> payload;
    check(udp_payload(outcome.frame, payload), "reply is not a UDP frame");
    static const uint8_t expected[26] = {0x4D, 0x43, 0x83, 0x00, 0x00, 0x00, 0x00, 0x31, 0x00,
                                         0x00, 0x00, 0x09, 0x00, 0x00, 0x00, 0x02, 0x05, 0x89,
                                         0xAB, 0xCD, 0xEF, 0x00, 0x00, 0x00, 0x00, 0x01};
    check(payload.size() == 26, "16 + 5 x 2 bytes");
    for (size_t i = 0; i < 26 && i < payload.size(); i++)
      check(payload[i] == expected[i], "byte " + std::to_string(i));
    check(bus.seen.size() == 5 && bus.seen[0].write && bus.seen[0].address == reg::hist_select &&
              bus.seen[0].data == 9,
          "HIST_SELECT written with the histogram");
    static const uint16_t reads[4] = {0x5FF0, 0x5FF4, 0x5FF8, 0x5FFC};
    for (size_t i = 1; i < 5 && i < bus.seen.size(); i++)
      check(!bus.seen[i].write && bus.seen[i].address == reads[i - 1],
            "access " + std::to_string(i));
    Reply reply = reply_of(outcome);
    check(reply.bins.size() == 2 && reply.bins[0] == 0x589ABCDEFull && reply.bins[1] == 1 &&
              reply.data.empty() && reply.result == 2,
          "parsed bins");
    check(model.counter(Counter::CmdExecuted) == 1, "CMD_EXECUTED");
  });

  run("HIST_READ stops at a register error with the bins before it", [] {
    struct Case {
      const char* where;
      std::deque<BusAnswer> answers;
      size_t accesses;
      uint32_t bins;
    };
    const BusAnswer good{true, 7, false}, bad{true, 0, true};
    const Case cases[] = {{"select write", {bad}, 1, 0},
                          {"low word of bin 1", {good, good, good, bad}, 4, 1},
                          {"high word of bin 1", {good, good, good, good, bad}, 5, 1}};
    uint32_t sequence = 40;
    for (const Case& one : cases) {
      Model model;
      ScriptedBus bus;
      bus.answers = one.answers;
      Command read;
      read.opcode = kHistRead;
      read.sequence = sequence++;
      read.count = 64;
      read.address = 3;
      Reply reply = reply_of(model.receive(frame_for(read), bus));
      check(reply.status == kRegisterError && reply.result == one.bins &&
                reply.bins.size() == one.bins && bus.seen.size() == one.accesses,
            one.where);
    }
  });

  run("malformed HIST_READ is rejected without an access", [] {
    Model model;
    ScriptedBus bus;
    struct Case {
      const char* what;
      uint8_t count;
      uint32_t address, argument;
      size_t words;
    };
    const Case cases[] = {{"count 0", 0, 1, 0, 0},         {"count 65", 65, 1, 0, 0},
                          {"a data word", 1, 1, 0, 1},     {"histogram 16", 4, 16, 0, 0},
                          {"address [31]", 4, 0x80000003, 0, 0}, {"argument 256", 4, 3, 256, 0},
                          {"past bin 255", 64, 3, 193, 0}, {"two from 255", 2, 3, 255, 0}};
    uint32_t sequence = 50;
    for (const Case& one : cases) {
      Command read;
      read.opcode = kHistRead;
      read.sequence = sequence++;
      read.count = one.count;
      read.address = one.address;
      read.argument = one.argument;
      read.data.assign(one.words, 0);
      Reply reply = reply_of(model.receive(frame_for(read), bus));
      check(reply.status == kMalformed && reply.result == 0 && reply.bins.empty(), one.what);
    }
    check(bus.seen.empty(), "bus accessed");
    Command edge;
    edge.opcode = kHistRead;
    edge.sequence = sequence++;
    edge.count = 64;
    edge.address = 15;
    edge.argument = 192;
    Reply reply = reply_of(model.receive(frame_for(edge), bus));
    check(reply.status == kDone && reply.result == 64 && bus.seen.size() == 129,
          "bins 192 to 255 of histogram 15");
  });

  run("release 1.0 answers HIST_READ as an unknown opcode", [] {
    Model model;
    model.set_hist_read(false);
    ScriptedBus bus;
    Command read;
    read.opcode = kHistRead;
    read.sequence = 60;
    read.count = 64;
    read.address = 2;
    Reply reply = reply_of(model.receive(frame_for(read), bus));
    check(reply.status == kUnknownOpcode && reply.result == 0 && bus.seen.empty(), "status 1");
    check(model.counter(Counter::CmdRejected) == 1, "CMD_REJECTED");
  });

  run("retried HIST_READ gets the stored bins", [] {
    Model model;
    ScriptedBus bus;
    Command read;
    read.opcode = kHistRead;
    read.sequence = 70;
    read.count = 64;
    read.address = 1;
    bus.answers.push_back({true, 0, false});
    for (uint32_t i = 0; i < 64; i++) {
      bus.answers.push_back({true, 0x01000000u * i + i, false});
      bus.answers.push_back({true, i & 7, false});
    }
    Outcome first = model.receive(frame_for(read), bus);
    Outcome again = model.receive(frame_for(read), bus);
    std::vector<uint8_t> first_payload, again_payload;
    check(udp_payload(first.frame, first_payload) && udp_payload(again.frame, again_payload) &&
              first_payload == again_payload && first_payload.size() == 336,
          "same 336-byte reply");
    check(again.replayed && again.answer.bins.size() == 64 &&
              again.answer.bins[63] == (uint64_t(7) << 32 | 0x3F00003F),
          "stored bins parsed");
    check(bus.seen.size() == 129, "retry performed again");
  });
}

int main() {
  known_answers();
  receive_filter();
  commands();
  flash();
  histogram_reads();
  std::printf("%d passed, %d failed\n", tests_passed, tests_failed);
  return tests_failed == 0 ? 0 : 1;
}
