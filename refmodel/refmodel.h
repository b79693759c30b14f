#ifndef MASSICOT_REFMODEL_H
#define MASSICOT_REFMODEL_H

#include <cstddef>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

namespace refmodel {

// FORMAT CONSTANTS
constexpr unsigned kPorts = 8;
constexpr unsigned kCells = 2048;
constexpr unsigned kCellBytes = 64;
constexpr unsigned kMinFrame = 64;
constexpr unsigned kOversizeLength = 9018;  // longest good frame; one byte more is oversize
constexpr uint16_t kSync = 0xC35A;
constexpr uint64_t kIdleWord = 0xBC1DBC1DBC1DBC1Dull;
constexpr uint64_t kFillerWord = 0xE7E7E7E7E7E7E7E7ull;
constexpr uint8_t kFillerByte = 0xE7;
constexpr uint64_t kLatencyBoundNs = 100000;
constexpr size_t kNoFrame = static_cast<size_t>(-1);

// CRC AND FRAME BUILDING
uint32_t crc32(const uint8_t* data, size_t length);
uint32_t crc32(const std::vector<uint8_t>& data);
bool fcs_good(const std::vector<uint8_t>& frame);
void append_fcs(std::vector<uint8_t>& body);

// Frame of `length` bytes, FCS included, with destination, source, type and
// pseudo-random payload from `seed`. The FCS is correct unless good_fcs is false.
std::vector<uint8_t> build_frame(size_t length, uint32_t seed, bool good_fcs = true);
std::vector<uint8_t> build_frame(const uint8_t destination[6], const uint8_t source[6],
                                 uint16_t ethertype, const std::vector<uint8_t>& payload);

// TIME
// Stamps are {seconds[63:32], nanoseconds[31:0]}; stimulus times are plain nanoseconds.
uint64_t stamp_to_ns(uint64_t stamp);
uint64_t ns_to_stamp(uint64_t ns);
bool stamp_valid(uint64_t stamp);

// STIMULUS
struct Frame {
  unsigned port = 0;
  std::vector<uint8_t> bytes;   // after the SFD, FCS included
  bool rx_error = false;
  size_t rx_error_offset = 0;   // byte index where RX_ER is asserted
  bool rx_error_preamble = false;   // RX_ER on a byte of the burst up to and including the SFD
  uint64_t sfd_ns = 0;
  uint64_t last_byte_ns = 0;
};

// STATIC FATE
enum class Fate { Record, DropCrc, DropRunt, DropOversize, DropAbort, DropLostClock };

enum class Counter {
  FramesQueued, BytesQueued, DropCrc, DropRunt, DropOversize, DropAbort,
  DropNoCell, DropNoDescriptor, DropLostClock, DropOverflow, DropFlush
};
constexpr unsigned kCounters = 11;

struct Prediction {
  Fate fate = Fate::Record;
  unsigned length = 0;         // end-word length, at most kOversizeLength
  unsigned cells = 0;          // cells the ingress writer takes, ceil(length/64)
  unsigned record_words = 0;   // 64-bit link words, 0 unless fate is Record
};

Prediction predict(const Frame& frame);
const char* fate_name(Fate fate);
const char* counter_name(Counter counter);
unsigned cells_for_length(unsigned length);
unsigned record_words_for_length(unsigned length);

// RECORD FORMAT
struct Header {
  uint16_t sync = 0;
  unsigned port = 0;
  bool previous_error = false;
  unsigned record_words = 0;
  unsigned frame_length = 0;
  uint16_t sequence = 0;
  bool reserved_zero = true;   // bits 20 and 47:46 are zero
};

uint64_t header_word0(unsigned port, bool previous_error, unsigned frame_length, uint16_t sequence);
Header decode_header(uint64_t word0);

// Expected link words of one record. cut_cell >= 1 gives the filler form after a link-table
// double-bit error on the link into that cell of the chain: every record byte from payload
// offset 64*cut_cell to the end, pad bytes included, is kFillerByte.
std::vector<uint64_t> record_words(const std::vector<uint8_t>& bytes, unsigned port, uint64_t stamp,
                                   uint16_t sequence, bool previous_error, int cut_cell = -1);

// HISTOGRAMS
// Histogram h is the length histogram of port h / 2 for even h and the interval histogram of
// port (h - 1) / 2 for odd h.
constexpr unsigned kHistograms = 16;
constexpr unsigned kHistogramBins = 256;
constexpr unsigned kLengthBins = 214;
constexpr unsigned kIntervalBins = 170;
constexpr uint64_t kBinTop = (uint64_t(1) << 35) - 1;
constexpr uint32_t kHistogramLayout = 0x48490001;

// Bin of a counted frame's length (64 to 9,018 bytes).
unsigned length_bin(unsigned length);
// Nanoseconds from one {seconds, nanoseconds} stamp to a later one, negative if it is earlier.
int64_t stamp_interval_ns(uint64_t earlier, uint64_t later);
// Bin of an interval between the start stamps of two counted frames of one port.
unsigned interval_bin(int64_t interval_ns);

// The frozen copy as read over the register bus, with HIST_FLAGS.
struct HistogramCopy {
  uint64_t bins[kHistograms][kHistogramBins] = {};
  uint32_t flags = 0;
};

struct HistogramJudgement {
  unsigned equal = 0;        // histograms predicted and equal in every bin
  unsigned differ = 0;       // histograms predicted and read otherwise
  unsigned undecided = 0;    // histograms whose frames the model cannot tell
  bool frozen_flags_equal = false;
  bool live_flags_equal = false;
  bool live_flags_decided = false;
  uint64_t predicted_events[kHistograms] = {};   // events the model puts in each histogram
  std::vector<std::string> lines;   // one for each histogram not equal, and for each flag
};

// CHECKER
struct CheckerConfig {
  uint64_t stamp_bound_ns = 0;        // |stamp - offset - sfd_ns| allowed, set by the caller
  int64_t stamp_offset_ns = 0;        // design time minus stimulus time
  // Stimulus time at which the design's time base showed a stamp; when set, it replaces the
  // fixed offset, for a time base that is stepped or slewed during the run.
  std::function<int64_t(uint64_t stamp_ns)> stamp_time;
  uint64_t latency_bound_ns = kLatencyBoundNs;
  uint16_t first_sequence = 0;
  bool require_counters = true;       // finish() fails a port whose counters were never given
  bool keep_bytes = false;            // otherwise a frame's bytes are released once matched
  uint64_t reset_settle_ns = 1000;    // margin around a cell reset for uncertain frames
  bool writer_probe = false;          // start words reach writer_start(), and records must match them
};

// Port counters as the design keeps them, 64 bits wide
struct PortCounters {
  uint64_t value[kCounters] = {};
  uint64_t& operator[](Counter counter) { return value[static_cast<unsigned>(counter)]; }
  uint64_t operator[](Counter counter) const { return value[static_cast<unsigned>(counter)]; }
};

struct Mismatch {
  uint64_t time_ns = 0;
  std::string kind;    // order, latency, bytes, header, sequence, stamp, framing, accounting, ...
  std::string text;
};

struct RecordResult {
  size_t frame = kNoFrame;     // index returned by add_frame
  Header header;
  uint64_t stamp = 0;
  uint64_t arrival_ns = 0;     // time of the header word
  int cut_cell = -1;           // link-table filler from this cell on
  bool link_filled = false;    // link filler words, or cut by a link restart
  bool ok = true;
  bool latency_judged = false;
  uint64_t latency_ns = 0;     // after credit stalls are subtracted
};

struct FrameState {
  Frame frame;
  Prediction prediction;
  bool uncertain = false;      // may vanish uncounted (reset or recovery window)
  bool appeared = false;
  bool missing = false;        // good frame overtaken on its port or never seen
  size_t record = kNoFrame;    // index into records()
};

class Checker {
 public:
  explicit Checker(const CheckerConfig& config = CheckerConfig());
  ~Checker();

  // Stimulus, added no later than the frame's last byte.
  size_t add_frame(const Frame& frame);

  // A frame on `port` still in progress at time_ns (last byte at or after it) is lost to the
  // stopped clock. Frames with an SFD from time_ns until the port's recovery are uncertain.
  void clock_stop(unsigned port, uint64_t time_ns);
  void clock_start(unsigned port, uint64_t time_ns, uint64_t recovery_ns = 16000);

  // Frames of `port` that overlap [from_ns, to_ns] may vanish without a counter.
  void uncertain(unsigned port, uint64_t from_ns, uint64_t to_ns);

  // Credit stalls are subtracted from the latency; records whose latency window overlaps an
  // unchecked interval are counted but not judged.
  void credit_stall(uint64_t from_ns, uint64_t to_ns);
  void latency_unchecked(uint64_t from_ns, uint64_t to_ns);

  // Link-table double-bit errors armed; each allows one record in the filler form.
  void expect_cut_records(unsigned count);
  // Allow records completed with link filler words (cell reset or output FIFO underrun).
  void allow_link_fill(bool allow);

  // Decoded link, one 64-bit word at a time in order, with its far-end time.
  void link_word(uint64_t word, uint64_t time_ns);
  // Restart pattern seen: any partial record is dropped and the sequence may jump.
  void link_restart(uint64_t time_ns);
  // Cell-domain reset asserted at from_ns, free list initialized by to_ns. Unmatched frames
  // starting before to_ns are uncertain, the sequence restarts at 0 and counting restarts. A frame
  // whose SFD falls at least a microsecond inside [from_ns, released_ns], while the crossing FIFOs
  // are held, is skipped at its capture port and counted in DROP_OVERFLOW.
  void cell_reset(uint64_t from_ns, uint64_t to_ns, uint64_t released_ns = 0);
  // Buffer flush as the cell domain saw it: cells lost to cut chains are back in the free list,
  // the frame in progress and the queued frames are dropped (DROP_FLUSH), the record being
  // reassembled may end in filler, and the writers wait while the free list is rebuilt. Without
  // a time, every frame that left no record may have been dropped by the flush.
  void buffer_flush(uint64_t time_ns);
  void buffer_flush();

  // Counters read from the design once the output has drained.
  void reconcile(unsigned port, const PortCounters& counters, uint64_t time_ns = 0);
  void check_free_count(uint32_t free_count, uint64_t time_ns = 0);
  void check_uncorrectable(uint32_t lt_uncorrectable, uint64_t time_ns = 0);
  unsigned expected_free_count() const;

  // INGRESS WRITER PROBE
  // Words taken by the ingress writers and the writers' own controls, each with its cell cycle,
  // in cycle order. A start stamp is matched to a frame of its port within the stamp bound of
  // its SFD, and that frame's record must carry exactly that stamp. `payload` of an end word is
  // its [63:0], length in [13:0] and status in [19:16]. `off` is the port down or its crossing
  // FIFO in reset. `writer_flush` takes the cycle in which the cell registers raise the flush,
  // and `writer_reset` the first cycle of a cell reset.
  void writer_start(unsigned port, uint64_t stamp, uint64_t cycle);
  void writer_end(unsigned port, uint64_t payload, uint64_t cycle);
  void writer_off(unsigned port, bool off, uint64_t cycle);
  void writer_flush(uint64_t cycle);
  void writer_reset(uint64_t cycle);

  // An accepted COUNTER_CONTROL write whose lb_req fell in cell cycle W, with its bits [2:0],
  // the 35-bit histogram load value and, for each port, its FRAMES_QUEUED, DROP_NO_CELL and
  // DROP_NO_DESCRIPTOR events from the cell reset up to and including W, loads added back.
  // Returns the freeze to give check_histograms, or -1 for a write without [0].
  int histogram_control(unsigned bits, uint64_t load_value, const uint64_t counted[kPorts],
                        uint64_t cycle);
  // Every bin and flag of a freeze's copy as read, or bins 0 to bins_read - 1 of each histogram.
  // HIST_FLAGS was read between cell cycles flags_from and flags_to, after which no control
  // write came.
  HistogramJudgement check_histograms(int freeze, const HistogramCopy& copy, uint64_t flags_from,
                                      uint64_t flags_to, uint64_t time_ns = 0,
                                      unsigned bins_read = kHistogramBins);
  // Histograms judged undecided so far.
  unsigned histograms_undecided() const;

  // Latency, leftover state, counters not given. Call once at the end.
  void finish(uint64_t time_ns = 0);

  // True only after finish() and with no mismatch.
  bool passed() const;
  const std::vector<Mismatch>& mismatches() const;
  const std::vector<RecordResult>& records() const;
  const std::vector<FrameState>& frames() const;
  uint64_t max_latency_ns() const;
  unsigned latency_unjudged() const;

  // Mismatch list (at most `limit` lines) followed by one closing line.
  std::string summary(size_t limit = 50) const;
  std::string closing_line() const;

 private:
  struct State;
  State* state_;
  Checker(const Checker&) = delete;
  Checker& operator=(const Checker&) = delete;
};

}  // namespace refmodel

#endif
