#ifndef MASSICOT_MGMT_MODEL_H
#define MASSICOT_MGMT_MODEL_H

#include <array>
#include <cstddef>
#include <cstdint>
#include <memory>
#include <string>
#include <vector>

namespace refmodel {
namespace mgmt {

// NETWORK CONSTANTS
using Mac = std::array<uint8_t, 6>;

constexpr uint16_t kMagic = 0x4D43;
constexpr uint16_t kEtherIpv4 = 0x0800;
constexpr uint16_t kEtherArp = 0x0806;
constexpr uint8_t kProtocolIcmp = 1;
constexpr uint8_t kProtocolUdp = 17;
constexpr size_t kMinFrame = 64;
constexpr size_t kMaxFrame = 1518;
constexpr unsigned kMaxWords = 64;
constexpr Mac kBroadcast = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};

struct Settings {
  Mac mac = {0x02, 0x4D, 0x43, 0x00, 0x00, 0x01};
  uint32_t ip = 0xC0A801C8;
  uint16_t port = 0x4D43;
};

// Fields of an IPv4 header that the formats leave open. The port numbers its IPv4 replies from
// zero after a reference reset and sets no flag.
struct ReplyHeader {
  uint8_t tos = 0;
  uint16_t identification = 0;
  uint16_t flags_fragment = 0;
  uint8_t ttl = 64;
};

struct Endpoint {
  Mac mac;
  uint32_t ip;
  uint16_t port;
};

enum class Counter {
  RxFrames, RxCrcErrors, RxLengthErrors, RxDropAddress, RxDropProtocol, RxDropChecksum,
  RxDropPort, RxDropBusy, ArpReplies, IcmpReplies, CmdExecuted, CmdReplayed, CmdRejected,
  CmdDropped, TxFrames
};
constexpr unsigned kCounterCount = 15;
const char* counter_name(Counter counter);

enum Opcode : uint8_t {
  kRead = 0x01, kWrite = 0x02, kHistRead = 0x03, kFlashId = 0x10, kFlashRead = 0x11,
  kFlashErase = 0x12, kFlashProgram = 0x13, kFlashCheck = 0x14, kReboot = 0x15
};

enum Status : uint8_t {
  kDone = 0, kUnknownOpcode = 1, kMalformed = 2, kRegisterError = 3, kRefused = 4,
  kFlashTimeout = 5, kCheckFailed = 6
};

// Register map of target 3
namespace reg {
constexpr uint16_t mac_high = 0x3000;
constexpr uint16_t mac_low = 0x3004;
constexpr uint16_t ip = 0x3008;
constexpr uint16_t udp_port = 0x300C;
constexpr uint16_t phy_control = 0x3010;
constexpr uint16_t mdio_command = 0x3014;
constexpr uint16_t mdio_status = 0x3018;
constexpr uint16_t counters = 0x3040;
constexpr uint16_t flash_refused = 0x401C;
constexpr uint16_t id = 0x0000;
constexpr uint16_t scratch = 0x0004;
constexpr uint32_t id_value = 0x4D430001;
constexpr uint16_t hist_select = 0x5000;
constexpr uint16_t hist_flags = 0x5004;
constexpr uint16_t hist_status = 0x5008;
constexpr uint16_t hist_missed = 0x500C;
constexpr uint16_t hist_layout = 0x5010;
constexpr uint16_t hist_bins = 0x5800;
constexpr uint32_t hist_layout_value = 0x48490001;
}  // namespace reg

constexpr unsigned kHistograms = 16;
constexpr unsigned kHistogramBins = 256;
constexpr uint64_t kBinTop = (uint64_t(1) << 35) - 1;

// BYTES AND CHECKSUMS
uint16_t ones_complement_sum(const uint8_t* data, size_t length, uint32_t start = 0);
uint16_t internet_checksum(const uint8_t* data, size_t length);
void put16(std::vector<uint8_t>& bytes, uint16_t value);
void put32(std::vector<uint8_t>& bytes, uint32_t value);
uint16_t get16(const std::vector<uint8_t>& bytes, size_t offset);
uint32_t get32(const std::vector<uint8_t>& bytes, size_t offset);

// FRAME BUILDING
// Every builder returns the bytes after the SFD: padded to 60 bytes, then the FCS.
std::vector<uint8_t> ethernet_frame(const Mac& destination, const Mac& source, uint16_t ethertype,
                                    const std::vector<uint8_t>& payload);
std::vector<uint8_t> ipv4_header(uint32_t source, uint32_t destination, uint8_t protocol,
                                 size_t payload_length, const ReplyHeader& fields);
std::vector<uint8_t> udp_datagram(uint32_t source_ip, uint32_t destination_ip, uint16_t source_port,
                                  uint16_t destination_port, const std::vector<uint8_t>& payload,
                                  bool with_checksum);
std::vector<uint8_t> arp_request(const Endpoint& host, uint32_t target_ip,
                                 const Mac& destination = kBroadcast);
std::vector<uint8_t> icmp_echo(const Endpoint& host, const Settings& board, uint16_t identifier,
                               uint16_t sequence, const std::vector<uint8_t>& data);

struct Command {
  uint8_t opcode = kRead;
  uint8_t count = 1;
  uint32_t sequence = 0;
  uint32_t address = 0;
  uint32_t argument = 0;
  std::vector<uint32_t> data;
};

struct Reply {
  uint16_t magic = 0;
  uint8_t opcode = 0;
  uint8_t status = 0;
  uint32_t sequence = 0;
  uint32_t address = 0;
  uint32_t result = 0;
  std::vector<uint32_t> data;
  std::vector<uint64_t> bins;           // HIST_READ, 5 bytes each on the wire
};

std::vector<uint8_t> command_payload(const Command& command);
std::vector<uint8_t> command_frame(const Endpoint& host, const Settings& board,
                                   const std::vector<uint8_t>& payload, bool udp_checksum = true);
std::vector<uint8_t> reply_payload(const Reply& reply);

// The UDP payload of a well-formed IPv4 UDP frame, or false.
bool udp_payload(const std::vector<uint8_t>& frame, std::vector<uint8_t>& payload);
bool parse_reply(const std::vector<uint8_t>& payload, Reply& reply);

// First difference between two frames, or "" when they are equal.
std::string compare_frames(const std::vector<uint8_t>& expected, const std::vector<uint8_t>& actual);

// FLASH
struct FlashLayout {
  uint32_t size = 16u << 20;
  uint32_t sector = 65536;
  uint32_t page = 256;
  uint32_t shipping_start = 0;          // erase and program refused in [start, end)
  uint32_t shipping_end = 0;
  uint32_t settings_start = 0;          // writable sector inside the protected range
  uint32_t settings_end = 0;
  uint32_t primary_start = 0;
  uint32_t slot_size = 0;
  uint32_t jedec_id = 0;
};

class Flash {
 public:
  explicit Flash(const FlashLayout& layout);
  const FlashLayout& layout() const { return layout_; }
  std::vector<uint8_t>& bytes() { return bytes_; }
  const std::vector<uint8_t>& bytes() const { return bytes_; }
  uint8_t byte(uint32_t address) const;
  bool shipping(uint32_t address, uint32_t length) const;
  void erase_sector(uint32_t address);
  void program(uint32_t address, const std::vector<uint8_t>& data);
  uint32_t crc(uint32_t address, uint32_t length) const;

 private:
  FlashLayout layout_;
  std::vector<uint8_t> bytes_;
};

// MODEL
// One register-bus access as the bus answered it; `present` is false when no access was seen.
struct BusAnswer {
  bool present = false;
  uint32_t data = 0;
  bool error = false;
};

// The management port's register-bus master as the testbench saw it, one access at a time.
class Bus {
 public:
  virtual ~Bus() = default;
  virtual BusAnswer access(bool write, uint16_t address, uint32_t data) = 0;
};

struct Outcome {
  bool reply = false;
  std::vector<uint8_t> frame;           // expected reply after the SFD, FCS included
  Counter counted = Counter::RxFrames;  // the counter this frame moved last
  bool command = false;
  bool replayed = false;
  Command request;
  Reply answer;
  std::string what;
};

struct Mismatch {
  std::string kind;     // register, bus, usage
  std::string text;
};

class Model {
 public:
  Model();

  void set_flash(const FlashLayout& layout);
  Flash* flash() { return flash_.get(); }

  // Release 1.0's command engine has no HIST_READ and answers it as an unknown opcode.
  void set_hist_read(bool known) { hist_read_ = known; }
  bool hist_read() const { return hist_read_; }

  // A frame as it arrived at the receive pins (bytes after the SFD, FCS included).
  // receive_error is RX_ER on any byte of the burst from its first preamble byte to the frame's
  // last, SFD included, or a cut by the receive reset, and makes the frame a CRC error.
  Outcome receive(const std::vector<uint8_t>& frame, Bus& bus, bool receive_error = false);
  void frame_cut();

  // A frame the port had no buffer for.
  void dropped_busy();

  // Reference reset: settings, counters, registers and the retry store return to reset values.
  void reference_reset();

  uint32_t counter(Counter counter) const { return counters_[unsigned(counter)]; }
  const std::array<uint32_t, kCounterCount>& counters() const { return counters_; }
  const Settings& settings() const { return settings_; }
  bool reboot_pending() const { return reboot_pending_; }
  bool check_good() const { return check_good_; }
  uint32_t flash_refused() const { return flash_refused_; }
  ReplyHeader& reply_header() { return reply_header_; }

  // Known value of a register at this moment, or false when the model cannot know it.
  bool known_register(uint16_t address, uint32_t& value) const;

  const std::vector<Mismatch>& mismatches() const { return mismatches_; }

 private:
  void count(Counter counter) { counters_[unsigned(counter)]++; }
  void mismatch(const std::string& kind, const std::string& text);
  Outcome arp(const std::vector<uint8_t>& frame, bool broadcast);
  Outcome ipv4(const std::vector<uint8_t>& frame, Bus& bus);
  Outcome command(const std::vector<uint8_t>& frame, const std::vector<uint8_t>& payload,
                  Bus& bus);
  Reply execute(const Command& command, size_t payload_length, Bus& bus);
  void flash_command(const Command& command, Reply& reply);
  void hist_read_command(const Command& command, Bus& bus, Reply& reply);
  BusAnswer bus_access(Bus& bus, bool write, uint16_t address, uint32_t data);
  void register_written(uint16_t address, uint32_t data);
  std::vector<uint8_t> udp_reply_frame(const Mac& destination, uint32_t ip, uint16_t port,
                                       const std::vector<uint8_t>& payload);
  ReplyHeader next_header() { ReplyHeader header = reply_header_; header.identification = identification_++; return header; }

  Settings settings_;
  Settings next_settings_;
  ReplyHeader reply_header_;
  uint16_t identification_ = 0;
  std::array<uint32_t, kCounterCount> counters_{};
  uint32_t phy_control_ = 0;
  uint32_t scratch_ = 0;

  bool stored_valid_ = false;
  uint32_t stored_ip_ = 0;
  uint16_t stored_port_ = 0;
  uint32_t stored_sequence_ = 0;
  std::vector<uint8_t> stored_payload_;

  std::unique_ptr<Flash> flash_;
  bool check_good_ = false;
  bool reboot_pending_ = false;
  uint32_t flash_refused_ = 0;
  bool hist_read_ = true;

  std::vector<Mismatch> mismatches_;
};

}  // namespace mgmt
}  // namespace refmodel

#endif
