#include "mgmt_model.h"

#include "refmodel.h"

#include <algorithm>
#include <cstdio>

namespace refmodel {
namespace mgmt {

const char* counter_name(Counter counter) {
  static const char* const names[kCounterCount] = {
      "RX_FRAMES",    "RX_CRC_ERRORS", "RX_LENGTH_ERRORS", "RX_DROP_ADDRESS", "RX_DROP_PROTOCOL",
      "RX_DROP_CHECKSUM", "RX_DROP_PORT", "RX_DROP_BUSY",   "ARP_REPLIES",     "ICMP_REPLIES",
      "CMD_EXECUTED", "CMD_REPLAYED",  "CMD_REJECTED",     "CMD_DROPPED",     "TX_FRAMES"};
  unsigned index = unsigned(counter);
  return index < kCounterCount ? names[index] : "?";
}

// BYTES AND CHECKSUMS
uint16_t ones_complement_sum(const uint8_t* data, size_t length, uint32_t start) {
  uint32_t sum = start;
  for (size_t i = 0; i + 1 < length; i += 2) sum += uint32_t(data[i]) << 8 | data[i + 1];
  if (length & 1) sum += uint32_t(data[length - 1]) << 8;
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}

uint16_t internet_checksum(const uint8_t* data, size_t length) {
  return uint16_t(~ones_complement_sum(data, length));
}

void put16(std::vector<uint8_t>& bytes, uint16_t value) {
  bytes.push_back(uint8_t(value >> 8));
  bytes.push_back(uint8_t(value));
}

void put32(std::vector<uint8_t>& bytes, uint32_t value) {
  put16(bytes, uint16_t(value >> 16));
  put16(bytes, uint16_t(value));
}

uint16_t get16(const std::vector<uint8_t>& bytes, size_t offset) {
  if (offset + 2 > bytes.size()) return 0;
  return uint16_t(bytes[offset] << 8 | bytes[offset + 1]);
}

uint32_t get32(const std::vector<uint8_t>& bytes, size_t offset) {
  return uint32_t(get16(bytes, offset)) << 16 | get16(bytes, offset + 2);
}

namespace {

void put_mac(std::vector<uint8_t>& bytes, const Mac& mac) {
  bytes.insert(bytes.end(), mac.begin(), mac.end());
}

Mac mac_at(const std::vector<uint8_t>& bytes, size_t offset) {
  Mac mac{};
  for (size_t i = 0; i < 6 && offset + i < bytes.size(); i++) mac[i] = bytes[offset + i];
  return mac;
}

std::string hex_byte(uint8_t value) {
  char text[8];
  std::snprintf(text, sizeof text, "%02X", value);
  return text;
}

// Offsets in a frame after the SFD
constexpr size_t kEtherType = 12;
constexpr size_t kIp = 14;
constexpr size_t kIpHeader = 20;
constexpr size_t kL4 = kIp + kIpHeader;
constexpr size_t kUdpHeader = 8;
constexpr size_t kHeaderBytes = 16;

}  // namespace

// FRAME BUILDING
std::vector<uint8_t> ethernet_frame(const Mac& destination, const Mac& source, uint16_t ethertype,
                                    const std::vector<uint8_t>& payload) {
  std::vector<uint8_t> frame;
  put_mac(frame, destination);
  put_mac(frame, source);
  put16(frame, ethertype);
  frame.insert(frame.end(), payload.begin(), payload.end());
  if (frame.size() < kMinFrame - 4) frame.resize(kMinFrame - 4, 0);
  append_fcs(frame);
  return frame;
}

std::vector<uint8_t> ipv4_header(uint32_t source, uint32_t destination, uint8_t protocol,
                                 size_t payload_length, const ReplyHeader& fields) {
  std::vector<uint8_t> header;
  header.push_back(0x45);
  header.push_back(fields.tos);
  put16(header, uint16_t(kIpHeader + payload_length));
  put16(header, fields.identification);
  put16(header, fields.flags_fragment);
  header.push_back(fields.ttl);
  header.push_back(protocol);
  put16(header, 0);
  put32(header, source);
  put32(header, destination);
  uint16_t checksum = internet_checksum(header.data(), header.size());
  header[10] = uint8_t(checksum >> 8);
  header[11] = uint8_t(checksum);
  return header;
}

std::vector<uint8_t> udp_datagram(uint32_t source_ip, uint32_t destination_ip, uint16_t source_port,
                                  uint16_t destination_port, const std::vector<uint8_t>& payload,
                                  bool with_checksum) {
  std::vector<uint8_t> datagram;
  put16(datagram, source_port);
  put16(datagram, destination_port);
  put16(datagram, uint16_t(kUdpHeader + payload.size()));
  put16(datagram, 0);
  datagram.insert(datagram.end(), payload.begin(), payload.end());
  if (with_checksum) {
    std::vector<uint8_t> pseudo;
    put32(pseudo, source_ip);
    put32(pseudo, destination_ip);
    put16(pseudo, kProtocolUdp);
    put16(pseudo, uint16_t(datagram.size()));
    uint16_t sum = ones_complement_sum(pseudo.data(), pseudo.size());
    uint16_t checksum = uint16_t(~ones_complement_sum(datagram.data(), datagram.size(), sum));
    if (checksum == 0) checksum = 0xFFFF;
    datagram[6] = uint8_t(checksum >> 8);
    datagram[7] = uint8_t(checksum);
  }
  return datagram;
}

std::vector<uint8_t> arp_request(const Endpoint& host, uint32_t target_ip, const Mac& destination) {
  std::vector<uint8_t> body;
  put16(body, 1);
  put16(body, kEtherIpv4);
  body.push_back(6);
  body.push_back(4);
  put16(body, 1);
  put_mac(body, host.mac);
  put32(body, host.ip);
  put_mac(body, Mac{});
  put32(body, target_ip);
  return ethernet_frame(destination, host.mac, kEtherArp, body);
}

std::vector<uint8_t> icmp_echo(const Endpoint& host, const Settings& board, uint16_t identifier,
                               uint16_t sequence, const std::vector<uint8_t>& data) {
  std::vector<uint8_t> icmp = {8, 0, 0, 0};
  put16(icmp, identifier);
  put16(icmp, sequence);
  icmp.insert(icmp.end(), data.begin(), data.end());
  uint16_t checksum = internet_checksum(icmp.data(), icmp.size());
  icmp[2] = uint8_t(checksum >> 8);
  icmp[3] = uint8_t(checksum);
  ReplyHeader fields;
  fields.identification = uint16_t(0x1000 + sequence);
  std::vector<uint8_t> packet = ipv4_header(host.ip, board.ip, kProtocolIcmp, icmp.size(), fields);
  packet.insert(packet.end(), icmp.begin(), icmp.end());
  return ethernet_frame(board.mac, host.mac, kEtherIpv4, packet);
}

std::vector<uint8_t> command_payload(const Command& command) {
  std::vector<uint8_t> payload;
  put16(payload, kMagic);
  payload.push_back(command.opcode);
  payload.push_back(command.count);
  put32(payload, command.sequence);
  put32(payload, command.address);
  put32(payload, command.argument);
  for (uint32_t word : command.data) put32(payload, word);
  return payload;
}

std::vector<uint8_t> command_frame(const Endpoint& host, const Settings& board,
                                   const std::vector<uint8_t>& payload, bool udp_checksum) {
  std::vector<uint8_t> datagram =
      udp_datagram(host.ip, board.ip, host.port, board.port, payload, udp_checksum);
  ReplyHeader fields;
  fields.identification = uint16_t(host.port ^ payload.size());
  std::vector<uint8_t> packet = ipv4_header(host.ip, board.ip, kProtocolUdp, datagram.size(), fields);
  packet.insert(packet.end(), datagram.begin(), datagram.end());
  return ethernet_frame(board.mac, host.mac, kEtherIpv4, packet);
}

std::vector<uint8_t> reply_payload(const Reply& reply) {
  std::vector<uint8_t> payload;
  put16(payload, kMagic);
  payload.push_back(reply.opcode);
  payload.push_back(reply.status);
  put32(payload, reply.sequence);
  put32(payload, reply.address);
  put32(payload, reply.result);
  for (uint32_t word : reply.data) put32(payload, word);
  for (uint64_t bin : reply.bins) {
    payload.push_back(uint8_t(bin >> 32 & 0x07));
    put32(payload, uint32_t(bin));
  }
  return payload;
}

bool udp_payload(const std::vector<uint8_t>& frame, std::vector<uint8_t>& payload) {
  if (frame.size() < kL4 + kUdpHeader + 4 || get16(frame, kEtherType) != kEtherIpv4 ||
      frame[kIp] != 0x45 || frame[kIp + 9] != kProtocolUdp)
    return false;
  size_t length = get16(frame, kL4 + 4);
  if (length < kUdpHeader || kL4 + length > frame.size() - 4) return false;
  payload.assign(frame.begin() + long(kL4 + kUdpHeader), frame.begin() + long(kL4 + length));
  return true;
}

bool parse_reply(const std::vector<uint8_t>& payload, Reply& reply) {
  if (payload.size() < kHeaderBytes) return false;
  bool bins = payload[2] == (kHistRead | 0x80);
  size_t unit = bins ? 5 : 4;
  if ((payload.size() - kHeaderBytes) % unit != 0) return false;
  reply.magic = get16(payload, 0);
  reply.opcode = payload[2];
  reply.status = payload[3];
  reply.sequence = get32(payload, 4);
  reply.address = get32(payload, 8);
  reply.result = get32(payload, 12);
  reply.data.clear();
  reply.bins.clear();
  for (size_t offset = kHeaderBytes; offset < payload.size(); offset += unit) {
    if (bins)
      reply.bins.push_back(uint64_t(payload[offset]) << 32 | get32(payload, offset + 1));
    else
      reply.data.push_back(get32(payload, offset));
  }
  return true;
}

std::string compare_frames(const std::vector<uint8_t>& expected, const std::vector<uint8_t>& actual) {
  size_t common = std::min(expected.size(), actual.size());
  std::string text;
  size_t differing = 0;
  for (size_t i = 0; i < common; i++) {
    if (expected[i] == actual[i]) continue;
    if (++differing <= 6)
      text += (text.empty() ? "byte " : ", ") + std::to_string(i) + " is " + hex_byte(actual[i]) +
              " not " + hex_byte(expected[i]);
  }
  if (differing > 6) text += ", " + std::to_string(differing - 6) + " more";
  if (expected.size() != actual.size() || !text.empty())
    text += (text.empty() ? "" : " ") + std::string("(") + std::to_string(actual.size()) +
            " bytes, expected " + std::to_string(expected.size()) + ")";
  return text;
}

// FLASH
Flash::Flash(const FlashLayout& layout) : layout_(layout), bytes_(layout.size, 0xFF) {}

uint8_t Flash::byte(uint32_t address) const {
  return address < bytes_.size() ? bytes_[address] : 0xFF;
}

bool Flash::shipping(uint32_t address, uint32_t length) const {
  uint64_t end = uint64_t(address) + std::max<uint32_t>(length, 1);
  if (address >= layout_.settings_start && end <= layout_.settings_end) return false;
  return address < layout_.shipping_end && end > layout_.shipping_start;
}

void Flash::erase_sector(uint32_t address) {
  uint32_t start = address - address % layout_.sector;
  for (uint32_t i = 0; i < layout_.sector && start + i < bytes_.size(); i++) bytes_[start + i] = 0xFF;
}

void Flash::program(uint32_t address, const std::vector<uint8_t>& data) {
  for (size_t i = 0; i < data.size(); i++) {
    uint32_t target = address - address % layout_.page + (address + uint32_t(i)) % layout_.page;
    if (target < bytes_.size()) bytes_[target] &= data[i];
  }
}

uint32_t Flash::crc(uint32_t address, uint32_t length) const {
  std::vector<uint8_t> range(length);
  for (uint32_t i = 0; i < length; i++) range[i] = byte(address + i);
  return crc32(range);
}

// MODEL
Model::Model() {}

void Model::set_flash(const FlashLayout& layout) { flash_ = std::make_unique<Flash>(layout); }

void Model::mismatch(const std::string& kind, const std::string& text) {
  mismatches_.push_back({kind, text});
}

void Model::frame_cut() { count(Counter::RxCrcErrors); }

void Model::dropped_busy() { count(Counter::RxDropBusy); }

void Model::reference_reset() {
  settings_ = Settings();
  next_settings_ = Settings();
  counters_.fill(0);
  phy_control_ = 0;
  scratch_ = 0;
  stored_valid_ = false;
  stored_payload_.clear();
  identification_ = 0;
  check_good_ = false;
  reboot_pending_ = false;
  flash_refused_ = 0;
}

bool Model::known_register(uint16_t address, uint32_t& value) const {
  switch (address) {
  case reg::id: value = reg::id_value; return true;
  case reg::scratch: value = scratch_; return true;
  case reg::mac_high: value = uint32_t(settings_.mac[0]) << 8 | settings_.mac[1]; return true;
  case reg::mac_low:
    value = uint32_t(settings_.mac[2]) << 24 | uint32_t(settings_.mac[3]) << 16 |
            uint32_t(settings_.mac[4]) << 8 | settings_.mac[5];
    return true;
  case reg::ip: value = settings_.ip; return true;
  case reg::udp_port: value = settings_.port; return true;
  case reg::phy_control: value = phy_control_; return true;
  default: break;
  }
  if (address == reg::flash_refused && flash_) {
    value = flash_refused_;
    return true;
  }
  if (address >= reg::counters && address < reg::counters + 4 * kCounterCount && !(address & 3)) {
    value = counters_[(address - reg::counters) / 4];
    return true;
  }
  return false;
}

void Model::register_written(uint16_t address, uint32_t data) {
  switch (address) {
  case reg::scratch: scratch_ = data; break;
  case reg::mac_high:
    next_settings_.mac[0] = uint8_t(data >> 8);
    next_settings_.mac[1] = uint8_t(data);
    break;
  case reg::mac_low:
    for (int i = 0; i < 4; i++) next_settings_.mac[2 + i] = uint8_t(data >> (24 - 8 * i));
    break;
  case reg::ip: next_settings_.ip = data; break;
  case reg::udp_port: next_settings_.port = uint16_t(data); break;
  case reg::phy_control: phy_control_ = data & 1; break;
  default: break;
  }
}

BusAnswer Model::bus_access(Bus& bus, bool write, uint16_t address, uint32_t data) {
  BusAnswer answer = bus.access(write, address, data);
  char text[128];
  if (!answer.present) {
    std::snprintf(text, sizeof text, "%s of %04X expected on the register bus, none seen",
                  write ? "write" : "read", address);
    mismatch("bus", text);
    answer.error = true;
    return answer;
  }
  uint32_t known = 0;
  if (!write && !answer.error && known_register(address, known) && known != answer.data) {
    std::snprintf(text, sizeof text, "register %04X read %08X, model %08X", address, answer.data,
                  known);
    mismatch("register", text);
  }
  if (!write && !answer.error && known_register(address, known)) answer.data = known;
  if (write && !answer.error) register_written(address, data);
  return answer;
}

Outcome Model::receive(const std::vector<uint8_t>& frame, Bus& bus, bool receive_error) {
  settings_ = next_settings_;
  Outcome outcome;
  auto drop = [&](Counter counter, const std::string& what) {
    count(counter);
    outcome.counted = counter;
    outcome.what = what;
    return outcome;
  };

  if (receive_error) return drop(Counter::RxCrcErrors, "RX_ER in the burst");
  if (frame.size() < kMinFrame || frame.size() > kMaxFrame)
    return drop(Counter::RxLengthErrors, std::to_string(frame.size()) + "-byte frame");
  if (!fcs_good(frame)) return drop(Counter::RxCrcErrors, "bad FCS");
  count(Counter::RxFrames);

  Mac destination = mac_at(frame, 0);
  bool broadcast = destination == kBroadcast;
  if (destination != settings_.mac && !broadcast)
    return drop(Counter::RxDropAddress, "another MAC address");
  uint16_t ethertype = get16(frame, kEtherType);
  if (ethertype == kEtherArp) return arp(frame, broadcast);
  if (broadcast) return drop(Counter::RxDropAddress, "broadcast other than ARP");
  if (ethertype == kEtherIpv4) return ipv4(frame, bus);
  return drop(Counter::RxDropProtocol, "EtherType " + std::to_string(ethertype));
}

Outcome Model::arp(const std::vector<uint8_t>& frame, bool broadcast) {
  (void)broadcast;
  Outcome outcome;
  const size_t a = kIp;
  if (get16(frame, a) != 1 || get16(frame, a + 2) != kEtherIpv4 || frame[a + 4] != 6 ||
      frame[a + 5] != 4 || get16(frame, a + 6) != 1) {
    count(Counter::RxDropProtocol);
    outcome.counted = Counter::RxDropProtocol;
    outcome.what = "ARP other than a request";
    return outcome;
  }
  uint32_t target = get32(frame, a + 24);
  if (target != settings_.ip) {
    count(Counter::RxDropAddress);
    outcome.counted = Counter::RxDropAddress;
    outcome.what = "ARP for another IPv4 address";
    return outcome;
  }
  Mac sender = mac_at(frame, a + 8);
  uint32_t sender_ip = get32(frame, a + 14);
  std::vector<uint8_t> body;
  put16(body, 1);
  put16(body, kEtherIpv4);
  body.push_back(6);
  body.push_back(4);
  put16(body, 2);
  put_mac(body, settings_.mac);
  put32(body, settings_.ip);
  put_mac(body, sender);
  put32(body, sender_ip);
  outcome.reply = true;
  outcome.frame = ethernet_frame(mac_at(frame, 6), settings_.mac, kEtherArp, body);
  outcome.counted = Counter::ArpReplies;
  outcome.what = "ARP request";
  count(Counter::ArpReplies);
  count(Counter::TxFrames);
  return outcome;
}

Outcome Model::ipv4(const std::vector<uint8_t>& frame, Bus& bus) {
  Outcome outcome;
  auto drop = [&](Counter counter, const std::string& what) {
    count(counter);
    outcome.counted = counter;
    outcome.what = what;
    return outcome;
  };
  if (frame[kIp] != 0x45) return drop(Counter::RxDropProtocol, "IPv4 with options");
  uint16_t total = get16(frame, kIp + 2);
  if (total < kIpHeader + 8 || kIp + total > frame.size() - 4)
    return drop(Counter::RxDropProtocol, "IPv4 total length beyond the frame");
  if (get16(frame, kIp + 6) & 0x3FFF) return drop(Counter::RxDropProtocol, "IPv4 fragment");
  if (ones_complement_sum(frame.data() + kIp, kIpHeader) != 0xFFFF)
    return drop(Counter::RxDropChecksum, "bad IPv4 header checksum");
  uint32_t source = get32(frame, kIp + 12);
  if (get32(frame, kIp + 16) != settings_.ip)
    return drop(Counter::RxDropAddress, "IPv4 for another address");
  uint8_t protocol = frame[kIp + 9];
  size_t l4_length = total - kIpHeader;

  if (protocol == kProtocolIcmp) {
    if (l4_length < 8 || frame[kL4] != 8 || frame[kL4 + 1] != 0)
      return drop(Counter::RxDropProtocol, "ICMP other than an echo request");
    if (ones_complement_sum(frame.data() + kL4, l4_length) != 0xFFFF)
      return drop(Counter::RxDropChecksum, "bad ICMP checksum");
    std::vector<uint8_t> icmp(frame.begin() + long(kL4), frame.begin() + long(kL4 + l4_length));
    icmp[0] = 0;
    icmp[2] = icmp[3] = 0;
    uint16_t checksum = internet_checksum(icmp.data(), icmp.size());
    icmp[2] = uint8_t(checksum >> 8);
    icmp[3] = uint8_t(checksum);
    std::vector<uint8_t> packet =
        ipv4_header(settings_.ip, source, kProtocolIcmp, icmp.size(), next_header());
    packet.insert(packet.end(), icmp.begin(), icmp.end());
    outcome.reply = true;
    outcome.frame = ethernet_frame(mac_at(frame, 6), settings_.mac, kEtherIpv4, packet);
    outcome.counted = Counter::IcmpReplies;
    outcome.what = "ICMP echo request";
    count(Counter::IcmpReplies);
    count(Counter::TxFrames);
    return outcome;
  }

  if (protocol != kProtocolUdp) return drop(Counter::RxDropProtocol, "IPv4 protocol " + std::to_string(protocol));
  size_t udp_length = get16(frame, kL4 + 4);
  if (udp_length < kUdpHeader || udp_length != l4_length)
    return drop(Counter::RxDropProtocol, "UDP length other than the IPv4 payload");
  if (get16(frame, kL4 + 6) != 0) {
    std::vector<uint8_t> pseudo;
    put32(pseudo, source);
    put32(pseudo, settings_.ip);
    put16(pseudo, kProtocolUdp);
    put16(pseudo, uint16_t(udp_length));
    uint16_t sum = ones_complement_sum(pseudo.data(), pseudo.size());
    if (ones_complement_sum(frame.data() + kL4, udp_length, sum) != 0xFFFF)
      return drop(Counter::RxDropChecksum, "bad UDP checksum");
  }
  if (get16(frame, kL4 + 2) != settings_.port)
    return drop(Counter::RxDropPort, "UDP to port " + std::to_string(get16(frame, kL4 + 2)));
  std::vector<uint8_t> payload(frame.begin() + long(kL4 + kUdpHeader),
                               frame.begin() + long(kL4 + udp_length));
  return command(frame, payload, bus);
}

Outcome Model::command(const std::vector<uint8_t>& frame, const std::vector<uint8_t>& payload,
                       Bus& bus) {
  Outcome outcome;
  outcome.command = true;
  if (payload.size() < kHeaderBytes || get16(payload, 0) != kMagic) {
    count(Counter::CmdDropped);
    outcome.counted = Counter::CmdDropped;
    outcome.what = "payload without the magic or shorter than the header";
    return outcome;
  }
  Command& request = outcome.request;
  request.opcode = payload[2];
  request.count = payload[3];
  request.sequence = get32(payload, 4);
  request.address = get32(payload, 8);
  request.argument = get32(payload, 12);
  for (size_t offset = kHeaderBytes; offset + 4 <= payload.size(); offset += 4)
    request.data.push_back(get32(payload, offset));

  uint32_t source = get32(frame, kIp + 12);
  uint16_t source_port = get16(frame, kL4);
  outcome.reply = true;
  if (stored_valid_ && source == stored_ip_ && source_port == stored_port_ &&
      request.sequence == stored_sequence_) {
    outcome.replayed = true;
    outcome.frame = udp_reply_frame(mac_at(frame, 6), source, source_port, stored_payload_);
    parse_reply(stored_payload_, outcome.answer);
    outcome.counted = Counter::CmdReplayed;
    outcome.what = "retry";
    count(Counter::CmdReplayed);
    count(Counter::TxFrames);
    return outcome;
  }

  outcome.answer = execute(request, payload.size(), bus);
  stored_valid_ = true;
  stored_ip_ = source;
  stored_port_ = source_port;
  stored_sequence_ = request.sequence;
  stored_payload_ = reply_payload(outcome.answer);
  outcome.frame = udp_reply_frame(mac_at(frame, 6), source, source_port, stored_payload_);
  // A command rejected with status 1 or 2 is counted as rejected only.
  if (outcome.answer.status == kUnknownOpcode || outcome.answer.status == kMalformed)
    count(Counter::CmdRejected);
  else
    count(Counter::CmdExecuted);
  count(Counter::TxFrames);
  outcome.counted = Counter::CmdExecuted;
  outcome.what = "command";
  return outcome;
}

Reply Model::execute(const Command& command, size_t payload_length, Bus& bus) {
  Reply reply;
  reply.magic = kMagic;
  reply.opcode = uint8_t(command.opcode | 0x80);
  reply.sequence = command.sequence;
  reply.address = command.address;

  // Words carried after the header, and the count each opcode takes
  unsigned carried = 0, low = 1, high = kMaxWords;
  bool aligned = true;
  switch (command.opcode) {
  case kRead:
    aligned = (command.address & 3) == 0;
    break;
  case kFlashRead:
    break;
  case kWrite:
    carried = command.count;
    aligned = (command.address & 3) == 0;
    break;
  case kHistRead:
    if (!hist_read_) {
      reply.status = kUnknownOpcode;
      return reply;
    }
    aligned = (command.address >> 4) == 0 && (command.argument >> 8) == 0 &&
              command.argument + command.count <= kHistogramBins;
    break;
  case kFlashProgram:
    carried = command.count;
    aligned = (command.address & 0xFF) + 4u * command.count <= 256;
    break;
  case kFlashCheck:
    carried = 1;
    low = high = 1;
    aligned = (command.argument >> 24) == 0;
    break;
  case kFlashId:
  case kReboot:
    low = high = 0;
    break;
  case kFlashErase:
    low = high = 0;
    aligned = (command.address & 0xFFFF) == 0;
    break;
  default:
    reply.status = kUnknownOpcode;
    return reply;
  }
  if (command.count < low || command.count > high || payload_length != kHeaderBytes + 4 * carried ||
      !aligned) {
    reply.status = kMalformed;
    return reply;
  }

  if (command.opcode == kRead || command.opcode == kWrite) {
    bool write = command.opcode == kWrite;
    for (unsigned i = 0; i < command.count; i++) {
      uint16_t address = uint16_t(command.address + 4 * i);
      BusAnswer answer = bus_access(bus, write, address, write ? command.data[i] : 0);
      if (answer.error) {
        reply.status = kRegisterError;
        break;
      }
      if (!write) reply.data.push_back(answer.data);
      reply.result++;
    }
    return reply;
  }
  if (command.opcode == kHistRead) {
    hist_read_command(command, bus, reply);
    return reply;
  }
  flash_command(command, reply);
  return reply;
}

// HIST_SELECT first, then the low and the high word of each bin. A bin is returned only when both
// words were read.
void Model::hist_read_command(const Command& command, Bus& bus, Reply& reply) {
  if (bus_access(bus, true, reg::hist_select, command.address & 0xF).error) {
    reply.status = kRegisterError;
    return;
  }
  for (unsigned i = 0; i < command.count; i++) {
    uint16_t address = uint16_t(reg::hist_bins + 8 * (command.argument + i));
    BusAnswer low = bus_access(bus, false, address, 0);
    if (low.error) {
      reply.status = kRegisterError;
      return;
    }
    BusAnswer high = bus_access(bus, false, uint16_t(address + 4), 0);
    if (high.error) {
      reply.status = kRegisterError;
      return;
    }
    reply.bins.push_back(uint64_t(high.data & 7) << 32 | low.data);
    reply.result++;
  }
}

void Model::flash_command(const Command& command, Reply& reply) {
  if (!flash_) {
    mismatch("usage", "flash command without a flash layout in the model");
    reply.status = kFlashTimeout;
    return;
  }
  uint32_t address = command.address & 0xFFFFFF;
  switch (command.opcode) {
  case kFlashId:
    reply.result = flash_->layout().jedec_id;
    break;
  case kFlashRead:
    for (unsigned i = 0; i < command.count; i++) {
      uint32_t word = 0;
      for (unsigned k = 0; k < 4; k++) word = word << 8 | flash_->byte(address + 4 * i + k);
      reply.data.push_back(word);
    }
    reply.result = command.count;
    break;
  case kFlashErase:
  case kFlashProgram: {
    uint32_t length = command.opcode == kFlashErase ? flash_->layout().sector : 4u * command.count;
    if (flash_->shipping(address, length)) {
      flash_refused_++;
      reply.status = kRefused;
      break;
    }
    check_good_ = false;
    if (command.opcode == kFlashErase) {
      flash_->erase_sector(address);
    } else {
      std::vector<uint8_t> bytes;
      for (uint32_t word : command.data)
        for (int k = 3; k >= 0; k--) bytes.push_back(uint8_t(word >> (8 * k)));
      flash_->program(address, bytes);
    }
    break;
  }
  case kFlashCheck: {
    uint32_t length = command.argument & 0xFFFFFF;
    reply.result = flash_->crc(address, length);
    check_good_ = reply.result == command.data[0] && address == flash_->layout().primary_start;
    if (reply.result != command.data[0]) reply.status = kCheckFailed;
    break;
  }
  case kReboot:
    if (check_good_)
      reboot_pending_ = true;
    else
      reply.status = kRefused;
    break;
  default:
    break;
  }
}

std::vector<uint8_t> Model::udp_reply_frame(const Mac& destination, uint32_t ip, uint16_t port,
                                            const std::vector<uint8_t>& payload) {
  std::vector<uint8_t> datagram = udp_datagram(settings_.ip, ip, settings_.port, port, payload, false);
  std::vector<uint8_t> packet =
      ipv4_header(settings_.ip, ip, kProtocolUdp, datagram.size(), next_header());
  packet.insert(packet.end(), datagram.begin(), datagram.end());
  return ethernet_frame(destination, settings_.mac, kEtherIpv4, packet);
}

}  // namespace mgmt
}  // namespace refmodel
