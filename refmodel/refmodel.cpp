#include "refmodel.h"

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdio>
#include <deque>
#include <sstream>

namespace refmodel {

// CRC-32
namespace {

std::array<uint32_t, 256> make_crc_table() {
  std::array<uint32_t, 256> table{};
  for (uint32_t i = 0; i < 256; i++) {
    uint32_t value = i;
    for (int bit = 0; bit < 8; bit++)
      value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
    table[i] = value;
  }
  return table;
}

}  // namespace

uint32_t crc32(const uint8_t* data, size_t length) {
  static const std::array<uint32_t, 256> table = make_crc_table();
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++)
    crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
  return crc ^ 0xFFFFFFFFu;
}

uint32_t crc32(const std::vector<uint8_t>& data) { return crc32(data.data(), data.size()); }

bool fcs_good(const std::vector<uint8_t>& frame) {
  if (frame.size() < 4) return false;
  size_t body = frame.size() - 4;
  uint32_t fcs = uint32_t(frame[body]) | uint32_t(frame[body + 1]) << 8 |
                 uint32_t(frame[body + 2]) << 16 | uint32_t(frame[body + 3]) << 24;
  return crc32(frame.data(), body) == fcs;
}

void append_fcs(std::vector<uint8_t>& body) {
  uint32_t fcs = crc32(body);
  for (int i = 0; i < 4; i++) body.push_back(uint8_t(fcs >> (8 * i)));
}

// FRAME BUILDING
std::vector<uint8_t> build_frame(size_t length, uint32_t seed, bool good_fcs) {
  std::vector<uint8_t> bytes;
  bytes.reserve(length);
  uint32_t state = seed * 2654435761u + 0x9E3779B9u;
  if (state == 0) state = 1;
  auto next = [&state]() {
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return uint8_t(state >> 24);
  };

  size_t body = length >= 4 ? length - 4 : length;
  static const uint8_t kPrefix[14] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                                      0x02, 0x00, 0x00, 0x00, 0x00, 0x02, 0x88, 0xB5};
  for (size_t i = 0; i < body; i++) {
    uint8_t random = next();
    if (i < 14)
      bytes.push_back(i == 5 || i == 11 ? uint8_t(seed) : kPrefix[i]);
    else
      bytes.push_back(random);
  }
  if (length < 4) return bytes;

  append_fcs(bytes);
  if (!good_fcs) bytes[body] ^= 0x01;
  return bytes;
}

std::vector<uint8_t> build_frame(const uint8_t destination[6], const uint8_t source[6],
                                 uint16_t ethertype, const std::vector<uint8_t>& payload) {
  std::vector<uint8_t> bytes(destination, destination + 6);
  bytes.insert(bytes.end(), source, source + 6);
  bytes.push_back(uint8_t(ethertype >> 8));
  bytes.push_back(uint8_t(ethertype));
  bytes.insert(bytes.end(), payload.begin(), payload.end());
  if (bytes.size() < 60) bytes.resize(60, 0);
  append_fcs(bytes);
  return bytes;
}

// TIME
uint64_t stamp_to_ns(uint64_t stamp) {
  return (stamp >> 32) * 1000000000ull + (stamp & 0xFFFFFFFFull);
}

uint64_t ns_to_stamp(uint64_t ns) {
  return (ns / 1000000000ull) << 32 | (ns % 1000000000ull);
}

bool stamp_valid(uint64_t stamp) { return (stamp & 0xFFFFFFFFull) < 1000000000ull; }

// STATIC FATE
unsigned cells_for_length(unsigned length) { return (length + kCellBytes - 1) / kCellBytes; }

unsigned record_words_for_length(unsigned length) { return 2 + (length + 7) / 8; }

Prediction predict(const Frame& frame) {
  Prediction prediction;
  size_t size = frame.bytes.size();
  prediction.length = unsigned(std::min<size_t>(size, kOversizeLength));
  prediction.cells = cells_for_length(prediction.length);

  if (frame.rx_error_preamble || (frame.rx_error && frame.rx_error_offset < prediction.length))
    prediction.fate = Fate::DropAbort;
  else if (size > kOversizeLength)
    prediction.fate = Fate::DropOversize;
  else if (size < kMinFrame)
    prediction.fate = Fate::DropRunt;
  else if (!fcs_good(frame.bytes))
    prediction.fate = Fate::DropCrc;
  else
    prediction.record_words = record_words_for_length(prediction.length);
  return prediction;
}

const char* fate_name(Fate fate) {
  switch (fate) {
    case Fate::Record: return "record";
    case Fate::DropCrc: return "DROP_CRC";
    case Fate::DropRunt: return "DROP_RUNT";
    case Fate::DropOversize: return "DROP_OVERSIZE";
    case Fate::DropAbort: return "DROP_ABORT";
    case Fate::DropLostClock: return "DROP_LOST_CLOCK";
  }
  return "unknown";
}

const char* counter_name(Counter counter) {
  static const char* const kNames[kCounters] = {
      "FRAMES_QUEUED", "BYTES_QUEUED",  "DROP_CRC",           "DROP_RUNT",       "DROP_OVERSIZE",
      "DROP_ABORT",    "DROP_NO_CELL", "DROP_NO_DESCRIPTOR", "DROP_LOST_CLOCK", "DROP_OVERFLOW",
      "DROP_FLUSH"};
  unsigned index = static_cast<unsigned>(counter);
  return index < kCounters ? kNames[index] : "unknown";
}

// RECORD FORMAT
uint64_t header_word0(unsigned port, bool previous_error, unsigned frame_length, uint16_t sequence) {
  uint64_t words = record_words_for_length(frame_length);
  return uint64_t(kSync) | uint64_t(port & 7) << 16 | uint64_t(previous_error ? 1 : 0) << 19 |
         (words & 0x7FF) << 21 | uint64_t(frame_length & 0x3FFF) << 32 | uint64_t(sequence) << 48;
}

Header decode_header(uint64_t word0) {
  Header header;
  header.sync = uint16_t(word0);
  header.port = unsigned(word0 >> 16) & 7;
  header.previous_error = (word0 >> 19) & 1;
  header.record_words = unsigned(word0 >> 21) & 0x7FF;
  header.frame_length = unsigned(word0 >> 32) & 0x3FFF;
  header.sequence = uint16_t(word0 >> 48);
  header.reserved_zero = ((word0 >> 20) & 1) == 0 && ((word0 >> 46) & 3) == 0;
  return header;
}

std::vector<uint64_t> record_words(const std::vector<uint8_t>& bytes, unsigned port, uint64_t stamp,
                                   uint16_t sequence, bool previous_error, int cut_cell) {
  unsigned length = unsigned(bytes.size());
  std::vector<uint64_t> words;
  words.reserve(record_words_for_length(length));
  words.push_back(header_word0(port, previous_error, length, sequence));
  words.push_back(stamp);

  size_t cut_offset = cut_cell >= 1 ? size_t(cut_cell) * kCellBytes : SIZE_MAX;
  size_t padded = (size_t(length) + 7) / 8 * 8;
  for (size_t base = 0; base < padded; base += 8) {
    uint64_t word = 0;
    for (size_t k = 0; k < 8; k++) {
      size_t offset = base + k;
      uint8_t byte = offset < length ? bytes[offset] : 0;
      if (offset >= cut_offset) byte = kFillerByte;
      word |= uint64_t(byte) << (8 * k);
    }
    words.push_back(word);
  }
  return words;
}

// HISTOGRAM BINS
// The model finds a bin by searching a table of lower bin edges built from the layout's ranges,
// rather than by the arithmetic of the specification's formulas.
namespace {

std::vector<unsigned> make_length_edges() {
  std::vector<unsigned> edges{kMinFrame};
  struct Range { unsigned first, last, width; };
  static const Range kRanges[] = {{65, 127, 8}, {128, 1023, 16}, {1024, 1518, 16}, {1519, 9018, 64}};
  for (const Range& range : kRanges)
    for (unsigned edge = range.first; edge <= range.last; edge += range.width) edges.push_back(edge);
  return edges;
}

std::vector<int64_t> make_interval_edges() {
  std::vector<int64_t> edges{0};
  for (int64_t octave = 512; octave < (int64_t(1) << 30); octave *= 2)
    for (int64_t step = 0; step < 8; step++) edges.push_back(octave + step * octave / 8);
  edges.push_back(int64_t(1) << 30);
  return edges;
}

}  // namespace

unsigned length_bin(unsigned length) {
  static const std::vector<unsigned> edges = make_length_edges();
  if (length < kMinFrame) return 0;
  return unsigned(std::upper_bound(edges.begin(), edges.end(), length) - edges.begin()) - 1;
}

int64_t stamp_interval_ns(uint64_t earlier, uint64_t later) {
  int64_t seconds = int64_t(later >> 32) - int64_t(earlier >> 32);
  int64_t nanoseconds = int64_t(later & 0xFFFFFFFFull) - int64_t(earlier & 0xFFFFFFFFull);
  return seconds * 1000000000 + nanoseconds;
}

unsigned interval_bin(int64_t interval_ns) {
  static const std::vector<int64_t> edges = make_interval_edges();
  if (interval_ns < 0) return 0;
  return unsigned(std::upper_bound(edges.begin(), edges.end(), interval_ns) - edges.begin()) - 1;
}

// CHECKER STATE
namespace {

struct Interval {
  uint64_t from;
  uint64_t to;
  bool by_start;   // only frames starting inside, not frames overlapping it
};

struct FrameExtra {
  bool reset_uncertain = false;   // set by a cell reset, kept
  bool reset_skipped = false;     // SFD while the crossing FIFOs were held by a cell reset
  bool link_candidate = false;    // may have been lost in the output FIFO at a link restart
  unsigned appeared_epoch = 0;
  uint64_t effective_last_ns = 0;
  bool writer_seen = false;       // its start word reached the ingress writer
  uint64_t writer_stamp = 0;
};

enum class Match { Exact, Cut, Fill, Differ, Length };

struct Comparison {
  Match match = Match::Length;
  int cut_cell = -1;
  size_t first_difference = 0;    // record word index
  size_t differing_bytes = 0;
};

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "%016" PRIx64, value);
  return text;
}

bool overlaps(const Interval& interval, uint64_t from, uint64_t to) {
  return interval.from <= to && interval.to >= from;
}

constexpr size_t kScanWindow = 4096;
constexpr size_t kMismatchLimit = 100000;

// DROP CAUSE LIMITS
// Each is chosen so that a cause is never ruled out where the design could have used it.
constexpr uint64_t kFlushMarginNs = 1000;       // bridge and pipeline around a flush write
constexpr uint64_t kFlushStallNs = 24000;       // writers wait while the free list is rebuilt
constexpr uint64_t kFlushFillNs = 50000;        // the record cut by a flush arrives by then
constexpr uint64_t kStopWindowNs = 1000;        // a frame this close to a stop may be in the FIFO
constexpr uint64_t kDropHoldNs = 2000;          // a dropped frame's cells are back by then
constexpr unsigned kOverflowWords = 480;        // of 514, words that may fill a crossing FIFO
constexpr unsigned kDescriptorSlots = 512;
constexpr unsigned kUncounted = 31;             // cause bit: may vanish without a count
constexpr uint64_t kResetEdgeNs = 1000;         // frames this close to a reset edge are uncertain
constexpr uint64_t kUnknownTime = UINT64_MAX;

// HISTOGRAM LIMITS
// A good end word is followed by the descriptor push once the frame's last buffer word is
// granted, so a flush or the port going down this soon after it may or may not cut the frame.
constexpr uint64_t kFinishCycles = 32;
// A counted frame's counter event falls this many cycles after its end word at most.
constexpr uint64_t kEventCycles = 40;
// Undecided frames of one port tried in every combination at a freeze
constexpr unsigned kMostUndecided = 12;

// Largest value of a step function between two times, the step at `from` included.
struct Steps {
  std::vector<std::pair<uint64_t, int64_t>> points;   // time, value from then on

  void build(std::vector<std::pair<uint64_t, int64_t>> deltas) {
    std::sort(deltas.begin(), deltas.end(),
              [](const std::pair<uint64_t, int64_t>& a, const std::pair<uint64_t, int64_t>& b) {
                return a.first != b.first ? a.first < b.first : a.second > b.second;
              });
    points.clear();
    int64_t value = 0;
    for (const auto& delta : deltas) {
      value += delta.second;
      points.push_back({delta.first, value});
    }
  }

  int64_t peak(uint64_t from, uint64_t to) const {
    auto first = std::upper_bound(points.begin(), points.end(), from,
                                  [](uint64_t t, const std::pair<uint64_t, int64_t>& p) {
                                    return t < p.first;
                                  });
    int64_t best = first == points.begin() ? 0 : (first - 1)->second;
    for (auto it = first; it != points.end() && it->first <= to; ++it) best = std::max(best, it->second);
    return best;
  }
};

}  // namespace

struct Checker::State {
  struct Port {
    std::vector<size_t> frames;   // every frame of the port, in SFD order
    size_t head = 0;              // first position that may still be unresolved
    std::vector<Interval> windows;
    bool stopped = false;
    uint64_t stop_ns = 0;
    std::vector<uint64_t> stops;
    bool reconciled = false;
    size_t reconciled_frames = 0;
    bool restart_pending = false;   // link restart with no record since
    uint64_t link_cutoff_ns = 0;    // frames starting up to here may have been lost at a restart
    unsigned link_lost = 0;
  };

  CheckerConfig config;
  std::vector<FrameState> frames;
  std::vector<FrameExtra> extra;
  std::vector<RecordResult> records;
  std::vector<Mismatch> mismatches;
  size_t mismatches_dropped = 0;
  Port ports[kPorts];
  std::vector<Interval> stalls;
  std::vector<Interval> unchecked;

  std::vector<uint64_t> current;
  uint64_t current_time_ns = 0;
  size_t current_length = 0;
  bool garbage_run = false;
  uint64_t last_time_ns = 0;

  uint16_t expected_sequence = 0;
  bool sequence_known = true;
  bool sequence_after_reset = false;
  bool previous_error_expected = false;
  bool previous_error_known = true;
  bool have_previous = false;
  uint64_t previous_stamp = 0;
  unsigned previous_port = 0;
  bool have_released = false;
  uint64_t released_ns = 0;

  unsigned cuts_allowed = 0;
  unsigned cuts_total = 0;
  unsigned cuts_epoch = 0;
  unsigned cells_lost = 0;
  unsigned cells_lost_ever = 0;
  unsigned flushes = 0;                // since the latest cell reset
  std::vector<uint64_t> flush_times;   // kUnknownTime for a flush given without its time
  unsigned flush_fills = 0;
  bool link_fill_allowed = false;
  bool restart_partial = false;
  unsigned link_lost_records = 0;
  uint64_t epoch_start_ns = 0;
  uint64_t reset_to_ns = 0;
  std::vector<Interval> reset_holds;

  bool held_at_sfd(uint64_t sfd) const {
    for (const Interval& hold : reset_holds)
      if (sfd >= hold.from + kResetEdgeNs && sfd + kResetEdgeNs <= hold.to) return true;
    return false;
  }
  // INGRESS WRITER PROBE
  struct WriterEvent {
    bool start;
    uint64_t word;
    uint64_t cycle;
  };
  struct WriterEntry {
    size_t frame = kNoFrame;
    uint64_t stamp = 0;
    uint64_t start_cycle = 0;
    bool ended = false;
    uint64_t end_cycle = 0;
    uint64_t end_word = 0;
    bool closed = false;       // cut before its end word
    int resolved = -1;         // an undecided frame settled by a freeze's count
    bool judged = false;       // end word compared with the frame
  };
  struct WriterPort {
    std::deque<WriterEvent> queue;      // events waiting for their frame
    std::vector<WriterEntry> entries;   // since the latest cell reset
    size_t cursor = 0;                  // next position in Port::frames to match
    std::vector<Interval> off;          // cycles off, to kUnknownTime while off
    bool have_stamp = false;
    uint64_t last_stamp = 0;
  };
  enum class Decision { Pending, NotCounted, Counted, Undecided };
  struct Control {
    unsigned bits;
    uint64_t load;
    uint64_t counted[kPorts];
    uint64_t cycle;
  };
  struct Freeze {
    unsigned epoch;
    size_t control;
  };
  // A counted frame in a walk of one port's entries
  struct Counted {
    uint64_t index;       // counted frames before it since the cell reset
    unsigned length_bin;
    int interval_bin;     // -1 without an interval
    uint64_t end_cycle;
  };

  WriterPort writers[kPorts];
  std::vector<uint64_t> writer_flushes;   // since the latest cell reset
  std::vector<Control> controls;          // since the latest cell reset
  std::vector<Freeze> freezes;
  unsigned writer_epoch = 0;
  unsigned histograms_undecided = 0;

  void writer_process(unsigned port, bool final);
  bool off_between(const WriterPort& writer, uint64_t from, uint64_t to) const;
  bool off_rise_between(const WriterPort& writer, uint64_t from, uint64_t to) const;
  Decision decide(const WriterEntry& entry, const WriterPort& writer) const;
  unsigned entry_length(const WriterEntry& entry) const;
  void judge_end(unsigned port, WriterEntry& entry);
  bool walk(unsigned port, const std::vector<size_t>& undecided, uint32_t mask, uint64_t low,
            uint64_t low_cycle, uint64_t high, uint64_t high_cycle, std::vector<Counted>& counted) const;

  bool epoch_started = false;
  unsigned epoch = 0;
  uint64_t max_latency_ns = 0;
  unsigned latency_unjudged = 0;
  bool finished = false;

  void fail(uint64_t time_ns, const std::string& kind, const std::string& text) {
    if (mismatches.size() >= kMismatchLimit) {
      mismatches_dropped++;
      return;
    }
    mismatches.push_back(Mismatch{time_ns, kind, text});
  }

  // Counted by the counters since the latest cell reset.
  bool in_epoch(size_t index) const {
    if (!epoch_started) return true;
    if (frames[index].appeared && extra[index].appeared_epoch != epoch) return false;
    return extra[index].effective_last_ns >= epoch_start_ns;
  }

  void refresh(size_t index);
  void refresh_port(unsigned port);
  Comparison compare(const FrameState& state, const std::vector<uint64_t>& words) const;
  void end_record();
  void judge_latency();
  void resolve_missing(unsigned port, size_t position);
  void advance_head(unsigned port);
  // The record being reassembled at a flush ends in filler, once, soon after the flush.
  bool flush_fill(uint64_t at, bool allowed) {
    if (!allowed || flush_fills == 0 || flush_times.empty() ||
        (flush_times.back() != kUnknownTime && at > flush_times.back() + kFlushFillNs))
      return false;
    flush_fills--;
    return true;
  }
  std::vector<Interval> writer_waits() const;
  unsigned drop_causes(size_t index, const Steps& cells, const Steps& queue,
                       const std::vector<Interval>& waits) const;
  bool link_exposed(unsigned port, const FrameState& frame) const {
    return ports[port].restart_pending ||
           (ports[port].link_cutoff_ns && frame.frame.sfd_ns <= ports[port].link_cutoff_ns);
  }
};

// FRAME CLASSIFICATION
void Checker::State::refresh(size_t index) {
  FrameState& state = frames[index];
  FrameExtra& more = extra[index];
  if (state.appeared) return;
  const Frame& frame = state.frame;
  Port& port = ports[frame.port];

  state.prediction = predict(frame);
  size_t size = frame.bytes.size();
  more.effective_last_ns = frame.last_byte_ns;
  if (size > kOversizeLength && frame.last_byte_ns > frame.sfd_ns)
    more.effective_last_ns =
        frame.sfd_ns + (frame.last_byte_ns - frame.sfd_ns) * (kOversizeLength + 1) / size;

  for (uint64_t stop : port.stops) {
    if (frame.sfd_ns < stop && more.effective_last_ns >= stop) {
      state.prediction.fate = Fate::DropLostClock;
      state.prediction.record_words = 0;
      more.effective_last_ns = stop;
    }
  }

  state.uncertain = more.reset_uncertain;
  for (const Interval& window : port.windows) {
    uint64_t last = window.by_start ? frame.sfd_ns : frame.last_byte_ns;
    if (overlaps(window, frame.sfd_ns, last)) state.uncertain = true;
  }
}

void Checker::State::refresh_port(unsigned port) {
  for (size_t index : ports[port].frames) refresh(index);
}

void Checker::State::advance_head(unsigned port) {
  Port& state = ports[port];
  while (state.head < state.frames.size()) {
    const FrameState& frame = frames[state.frames[state.head]];
    if (!frame.appeared && !frame.missing && frame.prediction.fate == Fate::Record) break;
    state.head++;
  }
}

// Frames of `port` before `position` that a record has overtaken can no longer appear.
void Checker::State::resolve_missing(unsigned port, size_t position) {
  Port& state = ports[port];
  for (size_t i = state.head; i < position; i++) {
    size_t index = state.frames[i];
    FrameState& frame = frames[index];
    if (frame.appeared || frame.missing || frame.prediction.fate != Fate::Record) continue;
    frame.missing = true;
    if (link_exposed(port, frame)) extra[index].link_candidate = true;
  }
}

// PAYLOAD COMPARISON
Comparison Checker::State::compare(const FrameState& state, const std::vector<uint64_t>& words) const {
  Comparison result;
  const std::vector<uint8_t>& bytes = state.frame.bytes;
  if (words.empty() || decode_header(words[0]).frame_length != bytes.size()) return result;

  size_t length = bytes.size();
  size_t expected_words = record_words_for_length(unsigned(length));
  size_t difference = SIZE_MAX;
  for (size_t w = 2; w < std::max(words.size(), expected_words); w++) {
    uint64_t expected = 0;
    for (size_t k = 0; k < 8; k++) {
      size_t offset = (w - 2) * 8 + k;
      if (offset < length) expected |= uint64_t(bytes[offset]) << (8 * k);
    }
    if (w >= expected_words || w >= words.size()) {
      if (difference == SIZE_MAX) difference = w;
      result.differing_bytes += 8;
      continue;
    }
    if (words[w] != expected) {
      if (difference == SIZE_MAX) difference = w;
      for (size_t k = 0; k < 8; k++)
        if (((words[w] ^ expected) >> (8 * k)) & 0xFF) result.differing_bytes++;
    }
  }
  if (difference == SIZE_MAX) {
    result.match = Match::Exact;
    return result;
  }
  result.first_difference = difference;
  result.match = Match::Differ;
  if (words.size() != expected_words) return result;

  // Filler tail: every word from fill_from to the end is filler.
  size_t fill_from = words.size();
  while (fill_from > 1 && words[fill_from - 1] == kFillerWord) fill_from--;
  if (fill_from > difference) return result;

  unsigned cells = cells_for_length(unsigned(length));
  for (unsigned k = cells > 1 ? cells - 1 : 0; k >= 1; k--) {
    size_t boundary = 2 + size_t(k) * 8;
    if (boundary >= fill_from && boundary <= difference) {
      result.match = Match::Cut;
      result.cut_cell = int(k);
      return result;
    }
  }
  result.match = Match::Fill;
  return result;
}

// RECORD MATCHING
void Checker::State::end_record() {
  std::vector<uint64_t> words;
  words.swap(current);
  size_t before = mismatches.size() + mismatches_dropped;
  uint64_t at = current_time_ns;

  RecordResult result;
  result.header = decode_header(words[0]);
  result.stamp = words.size() > 1 ? words[1] : 0;
  result.arrival_ns = at;
  const Header& header = result.header;
  std::ostringstream where;
  where << "record seq " << header.sequence << " port " << header.port << " length "
        << header.frame_length;
  std::string name = where.str();

  // HEADER FIELDS
  if (!header.reserved_zero) fail(at, "header", name + ": reserved bits set, word0 " + hex(words[0]));
  if (header.frame_length < kMinFrame || header.frame_length > kOversizeLength)
    fail(at, "header", name + ": frame length outside 64 to 9,018 bytes");
  if (header.record_words != record_words_for_length(header.frame_length))
    fail(at, "header", name + ": record words " + std::to_string(header.record_words) +
                           ", expected " +
                           std::to_string(record_words_for_length(header.frame_length)));

  // SEQUENCE
  bool old_epoch = false;
  if (sequence_after_reset) {
    if (header.sequence == 0) {
      sequence_after_reset = false;
      sequence_known = true;
      previous_error_known = true;
      previous_error_expected = false;
      expected_sequence = 1;
    } else if (sequence_known && header.sequence == expected_sequence) {
      old_epoch = true;
      expected_sequence++;
    } else {
      fail(at, "sequence", name + ": expected 0 after a cell reset");
      sequence_after_reset = false;
      sequence_known = true;
      expected_sequence = uint16_t(header.sequence + 1);
    }
  } else if (!sequence_known) {
    uint16_t gap = uint16_t(header.sequence - expected_sequence);
    link_lost_records += gap;
    sequence_known = true;
    expected_sequence = uint16_t(header.sequence + 1);
  } else {
    if (header.sequence != expected_sequence)
      fail(at, "sequence", name + ": expected seq " + std::to_string(expected_sequence));
    expected_sequence = uint16_t(header.sequence + 1);
  }

  // PREVIOUS RECORD ERROR
  if (!old_epoch) {
    if (previous_error_known && header.previous_error != previous_error_expected)
      fail(at, "header", name + (header.previous_error ? ": previous-record-error bit set"
                                                       : ": previous-record-error bit missing"));
    previous_error_known = true;
    previous_error_expected = false;
  }

  // FRAME SEARCH
  Port& port = ports[header.port];
  writer_process(header.port, false);
  advance_head(header.port);
  bool stamp_known = words.size() > 1 && words[1] != kFillerWord;
  int64_t stamp_ns = !stamp_known ? 0
                     : config.stamp_time ? config.stamp_time(stamp_to_ns(result.stamp))
                                         : int64_t(stamp_to_ns(result.stamp)) - config.stamp_offset_ns;
  if (stamp_known && !stamp_valid(result.stamp))
    fail(at, "stamp", name + ": nanoseconds field out of range in stamp " + hex(result.stamp));
  auto stamp_error = [&](const FrameState& state) -> uint64_t {
    if (!stamp_known) return 0;
    int64_t error = stamp_ns - int64_t(state.frame.sfd_ns);
    return uint64_t(error < 0 ? -error : error);
  };
  auto acceptable = [&](Match match) {
    return match == Match::Exact || match == Match::Cut || match == Match::Fill;
  };

  size_t chosen = SIZE_MAX;
  size_t chosen_position = 0;
  Comparison comparison;
  size_t end = std::min(port.frames.size(), port.head + kScanWindow);

  // exact or filler form, stamp within bound
  for (size_t i = port.head; i < end && chosen == SIZE_MAX; i++) {
    const FrameState& state = frames[port.frames[i]];
    if (state.appeared || state.missing || state.prediction.fate != Fate::Record) continue;
    if (stamp_error(state) > config.stamp_bound_ns) continue;
    Comparison candidate = compare(state, words);
    if (acceptable(candidate.match)) {
      chosen = port.frames[i];
      chosen_position = i;
      comparison = candidate;
    }
  }

  // same bytes, stamp out of bound
  if (chosen == SIZE_MAX) {
    uint64_t best = UINT64_MAX;
    for (size_t i = port.head; i < end; i++) {
      const FrameState& state = frames[port.frames[i]];
      if (state.appeared || state.missing || state.prediction.fate != Fate::Record) continue;
      Comparison candidate = compare(state, words);
      if (acceptable(candidate.match) && stamp_error(state) < best) {
        best = stamp_error(state);
        chosen = port.frames[i];
        chosen_position = i;
        comparison = candidate;
      }
    }
  }

  // same length and stamp, bytes differ
  if (chosen == SIZE_MAX) {
    for (size_t i = port.head; i < end && chosen == SIZE_MAX; i++) {
      const FrameState& state = frames[port.frames[i]];
      if (state.appeared || state.missing || state.prediction.fate != Fate::Record) continue;
      if (stamp_error(state) > config.stamp_bound_ns) continue;
      Comparison candidate = compare(state, words);
      if (candidate.match == Match::Differ) {
        chosen = port.frames[i];
        chosen_position = i;
        comparison = candidate;
      }
    }
  }

  if (chosen != SIZE_MAX) resolve_missing(header.port, chosen_position);

  // overtaken earlier by a later frame of its port
  if (chosen == SIZE_MAX) {
    size_t first = port.head > kScanWindow ? port.head - kScanWindow : 0;
    for (size_t i = port.head; i-- > first && chosen == SIZE_MAX;) {
      const FrameState& state = frames[port.frames[i]];
      if (!state.missing || state.prediction.fate != Fate::Record) continue;
      Comparison candidate = compare(state, words);
      if (acceptable(candidate.match)) {
        chosen = port.frames[i];
        comparison = candidate;
        frames[chosen].missing = false;
        extra[chosen].link_candidate = false;
        fail(at, "order", name + ": frame with SFD at " + std::to_string(state.frame.sfd_ns) +
                              " ns left after a later frame of its port");
      }
    }
  }

  // predicted to be dropped
  if (chosen == SIZE_MAX) {
    size_t first = port.head > kScanWindow ? port.head - kScanWindow : 0;
    for (size_t i = first; i < end && chosen == SIZE_MAX; i++) {
      const FrameState& state = frames[port.frames[i]];
      if (state.appeared || state.missing || state.prediction.fate == Fate::Record) continue;
      if (state.frame.bytes.size() != header.frame_length) continue;
      Comparison candidate = compare(state, words);
      if (acceptable(candidate.match)) {
        chosen = port.frames[i];
        comparison = candidate;
        fail(at, "drop", name + ": frame with SFD at " + std::to_string(state.frame.sfd_ns) +
                             " ns should have been dropped (" +
                             fate_name(state.prediction.fate) + ")");
      }
    }
  }

  if (chosen == SIZE_MAX) {
    fail(at, "bytes", name + ": matches no frame of its port");
  } else {
    FrameState& state = frames[chosen];
    result.frame = chosen;
    state.appeared = true;
    state.missing = false;
    state.record = records.size();
    extra[chosen].appeared_epoch = old_epoch && epoch > 0 ? epoch - 1 : epoch;

    if (config.writer_probe && stamp_known && !extra[chosen].writer_seen)
      fail(at, "stamp", name + ": its frame's start word was not seen at the writer");
    else if (config.writer_probe && stamp_known && extra[chosen].writer_stamp != result.stamp)
      fail(at, "stamp", name + ": stamp " + hex(result.stamp) + ", start word at the writer " +
                            hex(extra[chosen].writer_stamp));
    if (stamp_error(state) > config.stamp_bound_ns)
      fail(at, "stamp", name + ": stamp " + std::to_string(stamp_ns) + " ns against SFD at " +
                            std::to_string(state.frame.sfd_ns) + " ns, bound " +
                            std::to_string(config.stamp_bound_ns) + " ns");

    switch (comparison.match) {
      case Match::Differ: {
        size_t offset = comparison.first_difference >= 2 ? (comparison.first_difference - 2) * 8 : 0;
        fail(at, "bytes", name + ": " + std::to_string(comparison.differing_bytes) +
                              " payload bytes differ, first in the word at byte " +
                              std::to_string(offset));
        break;
      }
      case Match::Cut:
        // Link filler that happens to start on a cell boundary has the same form as a cut chain
        if (restart_partial || (link_fill_allowed && cuts_total >= cuts_allowed) ||
            flush_fill(at, cuts_total >= cuts_allowed)) {
          result.link_filled = true;
          break;
        }
        result.cut_cell = comparison.cut_cell;
        cuts_total++;
        cuts_epoch++;
        cells_lost += state.prediction.cells - unsigned(comparison.cut_cell);
        cells_lost_ever += state.prediction.cells - unsigned(comparison.cut_cell);
        previous_error_expected = true;
        if (cuts_total > cuts_allowed)
          fail(at, "bytes", name + ": padded from cell " + std::to_string(comparison.cut_cell) +
                                " with no link-table error injected");
        break;
      case Match::Fill:
        result.link_filled = true;
        if (!link_fill_allowed && !restart_partial && !flush_fill(at, true))
          fail(at, "bytes", name + ": completed with link filler words");
        break;
      default:
        break;
    }
    if (!config.keep_bytes) {
      std::vector<uint8_t>().swap(state.frame.bytes);
    }
  }

  // ORDER
  if (stamp_known) {
    uint64_t stamp = result.stamp;
    if (have_previous &&
        (stamp < previous_stamp || (stamp == previous_stamp && header.port < previous_port)))
      fail(at, "order", name + ": (stamp, port) below the previous record's");
    have_previous = true;
    previous_stamp = stamp;
    previous_port = header.port;

    if (chosen != SIZE_MAX && have_released &&
        frames[chosen].frame.sfd_ns + 2 * config.stamp_bound_ns < released_ns)
      fail(at, "order", name + ": SFD at " + std::to_string(frames[chosen].frame.sfd_ns) +
                            " ns, but a record stamped " + std::to_string(released_ns) +
                            " ns was already released");
    // Records lost at a restart were released before this one, so stamped no later.
    for (Port& other : ports) {
      if (!other.restart_pending) continue;
      other.restart_pending = false;
      other.link_cutoff_ns = std::max<int64_t>(stamp_ns, 1) + 2 * config.stamp_bound_ns;
    }
    if (stamp_ns > 0 && (!have_released || uint64_t(stamp_ns) > released_ns)) {
      released_ns = uint64_t(stamp_ns);
      have_released = true;
    }
  }

  result.ok = mismatches.size() + mismatches_dropped == before;
  records.push_back(result);
  advance_head(header.port);
}

// LATENCY
// A frame that left as a record started before another record's frame when its record
// came first, because the stamps decide. A frame that never left counts by its SFD time. Inside
// twice the stamp bound, or when it may have vanished unseen, it counts only if it ended before
// the record arrived.
void Checker::State::judge_latency() {
  auto by_start = [this](size_t a, size_t b) {
    const Frame& x = frames[a].frame;
    const Frame& y = frames[b].frame;
    return x.sfd_ns != y.sfd_ns ? x.sfd_ns < y.sfd_ns : x.port < y.port;
  };
  std::vector<size_t> unseen, vanished;
  for (size_t i = 0; i < frames.size(); i++) {
    if (frames[i].appeared) continue;
    if (frames[i].uncertain)
      vanished.push_back(i);
    else
      unseen.push_back(i);
  }
  std::sort(unseen.begin(), unseen.end(), by_start);
  std::sort(vanished.begin(), vanished.end(), by_start);
  std::vector<uint64_t> unseen_latest(unseen.size());
  uint64_t running = 0;
  for (size_t i = 0; i < unseen.size(); i++) {
    running = std::max(running, extra[unseen[i]].effective_last_ns);
    unseen_latest[i] = running;
  }

  std::vector<uint64_t> reference(records.size(), 0);
  running = 0;
  uint64_t band = 2 * config.stamp_bound_ns;
  for (size_t r = 0; r < records.size(); r++) {
    size_t index = records[r].frame;
    if (index == kNoFrame) continue;
    const Frame& frame = frames[index].frame;
    uint64_t start = std::max(running, extra[index].effective_last_ns);
    running = std::max(running, extra[index].effective_last_ns);

    auto below = [this](uint64_t sfd) {
      return [this, sfd](size_t i) { return frames[i].frame.sfd_ns < sfd; };
    };
    uint64_t certain_before = frame.sfd_ns > band ? frame.sfd_ns - band : 0;
    size_t certain = size_t(std::partition_point(unseen.begin(), unseen.end(), below(certain_before)) -
                            unseen.begin());
    if (certain > 0) start = std::max(start, unseen_latest[certain - 1]);
    for (size_t i = certain; i < unseen.size(); i++) {
      const FrameState& other = frames[unseen[i]];
      if (other.frame.sfd_ns > frame.sfd_ns ||
          (other.frame.sfd_ns == frame.sfd_ns && other.frame.port >= frame.port))
        break;
      uint64_t last = extra[unseen[i]].effective_last_ns;
      if (last <= records[r].arrival_ns) start = std::max(start, last);
    }
    for (size_t i : vanished) {
      if (!by_start(i, index)) break;
      uint64_t last = extra[i].effective_last_ns;
      if (last <= records[r].arrival_ns) start = std::max(start, last);
    }
    reference[r] = start;
  }

  std::vector<Interval> merged = stalls;
  std::sort(merged.begin(), merged.end(),
            [](const Interval& a, const Interval& b) { return a.from < b.from; });
  std::vector<Interval> joined;
  for (const Interval& stall : merged) {
    if (!joined.empty() && stall.from <= joined.back().to)
      joined.back().to = std::max(joined.back().to, stall.to);
    else
      joined.push_back(stall);
  }

  for (size_t r = 0; r < records.size(); r++) {
    RecordResult& record = records[r];
    if (record.frame == kNoFrame) continue;
    uint64_t start = reference[r];
    uint64_t arrival = record.arrival_ns;
    bool skip = false;
    for (const Interval& window : unchecked)
      if (overlaps(window, start, arrival)) skip = true;
    if (skip) {
      latency_unjudged++;
      continue;
    }
    if (arrival < start) {
      fail(arrival, "latency", "record seq " + std::to_string(record.header.sequence) +
                                   " arrived before its reference time " + std::to_string(start) +
                                   " ns");
      continue;
    }
    uint64_t stalled = 0;
    for (const Interval& stall : joined) {
      uint64_t from = std::max(stall.from, start);
      uint64_t to = std::min(stall.to, arrival);
      if (to > from) stalled += to - from;
    }
    record.latency_ns = arrival - start - stalled;
    record.latency_judged = true;
    max_latency_ns = std::max(max_latency_ns, record.latency_ns);
    if (record.latency_ns > config.latency_bound_ns) {
      record.ok = false;
      fail(arrival, "latency", "record seq " + std::to_string(record.header.sequence) + " port " +
                                   std::to_string(record.header.port) + ": latency " +
                                   std::to_string(record.latency_ns) + " ns over the bound of " +
                                   std::to_string(config.latency_bound_ns) + " ns");
    }
  }
}

// INGRESS WRITER PROBE
// Start and end words are matched in order as their frames arrive. A start waits while a frame
// of its port could still be added with an SFD inside the stamp bound.
void Checker::State::writer_process(unsigned port, bool final) {
  WriterPort& writer = writers[port];
  Port& stimulus = ports[port];
  while (!writer.queue.empty()) {
    const WriterEvent event = writer.queue.front();
    std::string name = "port " + std::to_string(port) + ": ";
    if (!event.start) {
      if (writer.entries.empty() || writer.entries.back().ended || writer.entries.back().closed) {
        fail(0, "writer", name + "end word at the writer without a start word, cell cycle " +
                              std::to_string(event.cycle));
      } else {
        WriterEntry& entry = writer.entries.back();
        entry.ended = true;
        entry.end_cycle = event.cycle;
        entry.end_word = event.word;
      }
      writer.queue.pop_front();
      continue;
    }

    int64_t stamp_ns = config.stamp_time ? config.stamp_time(stamp_to_ns(event.word))
                                         : int64_t(stamp_to_ns(event.word)) - config.stamp_offset_ns;
    size_t chosen = kNoFrame;
    size_t position = writer.cursor;
    bool later_seen = false;
    for (; position < stimulus.frames.size(); position++) {
      const FrameState& state = frames[stimulus.frames[position]];
      int64_t error = stamp_ns - int64_t(state.frame.sfd_ns);
      if (error < -int64_t(config.stamp_bound_ns)) {
        later_seen = true;
        break;
      }
      if (error <= int64_t(config.stamp_bound_ns)) {
        chosen = stimulus.frames[position];
        break;
      }
    }
    if (chosen == kNoFrame && !later_seen && !final) return;

    if (!writer.entries.empty() && !writer.entries.back().ended) writer.entries.back().closed = true;
    WriterEntry entry;
    entry.stamp = event.word;
    entry.start_cycle = event.cycle;
    if (!stamp_valid(event.word))
      fail(0, "stamp", name + "start word at the writer with nanoseconds out of range, " + hex(event.word));
    if (writer.have_stamp && event.word < writer.last_stamp)
      fail(0, "stamp", name + "start stamp " + hex(event.word) + " below the port's previous " +
                           hex(writer.last_stamp));
    writer.have_stamp = true;
    writer.last_stamp = event.word;
    if (chosen == kNoFrame) {
      fail(uint64_t(std::max<int64_t>(stamp_ns, 0)), "writer",
           name + "start word stamped " + hex(event.word) + " matches no frame within the stamp bound");
    } else {
      entry.frame = chosen;
      extra[chosen].writer_seen = true;
      extra[chosen].writer_stamp = event.word;
      writer.cursor = position + 1;
    }
    writer.entries.push_back(entry);
    writer.queue.pop_front();
  }
}

bool Checker::State::off_between(const WriterPort& writer, uint64_t from, uint64_t to) const {
  for (const Interval& off : writer.off)
    if (off.from <= to && off.to >= from) return true;
  return false;
}

bool Checker::State::off_rise_between(const WriterPort& writer, uint64_t from, uint64_t to) const {
  for (const Interval& off : writer.off)
    if (off.from >= from && off.from <= to) return true;
  return false;
}

// A frame is counted when its good end word reached the writer and nothing cut it before its
// counter event: the port off or a flush from its start word to its end word, or in the few
// cycles before the push, where it cannot be told.
Checker::State::Decision Checker::State::decide(const WriterEntry& entry, const WriterPort& writer) const {
  if (!entry.ended) return entry.closed ? Decision::NotCounted : Decision::Pending;
  if (off_between(writer, entry.start_cycle, entry.end_cycle)) return Decision::NotCounted;
  for (uint64_t flush : writer_flushes)
    if (flush >= entry.start_cycle && flush <= entry.end_cycle) return Decision::NotCounted;
  if ((entry.end_word >> 16) & 0xF) return Decision::NotCounted;
  if (entry.resolved >= 0) return entry.resolved ? Decision::Counted : Decision::NotCounted;
  for (uint64_t flush : writer_flushes)
    if (flush > entry.end_cycle && flush <= entry.end_cycle + kFinishCycles) return Decision::Undecided;
  if (off_rise_between(writer, entry.end_cycle + 1, entry.end_cycle + kFinishCycles))
    return Decision::Undecided;
  return Decision::Counted;
}

// The frame's own length, or the end word's where the frame may have been received otherwise.
unsigned Checker::State::entry_length(const WriterEntry& entry) const {
  if (entry.frame != kNoFrame && !frames[entry.frame].uncertain)
    return frames[entry.frame].prediction.length;
  return unsigned(entry.end_word & 0x3FFF);
}

// The end word must agree with the frame driven, except where the model allows the crossing FIFO
// to have closed it early or the frame to have been received otherwise.
void Checker::State::judge_end(unsigned port, WriterEntry& entry) {
  if (entry.judged || !entry.ended || entry.frame == kNoFrame) return;
  entry.judged = true;
  const FrameState& state = frames[entry.frame];
  if (state.uncertain || state.prediction.fate == Fate::DropLostClock) return;
  for (const Interval& wait : writer_waits())
    if (state.frame.sfd_ns + kFlushMarginNs >= wait.from && state.frame.sfd_ns <= wait.to + kFlushStallNs)
      return;
  unsigned status = unsigned(entry.end_word >> 16) & 0xF;
  unsigned length = unsigned(entry.end_word & 0x3FFF);
  bool good = state.prediction.fate == Fate::Record;
  std::string name = "port " + std::to_string(port) + ": frame with SFD at " +
                     std::to_string(state.frame.sfd_ns) + " ns, ";
  if (good && status != 0)
    fail(state.frame.sfd_ns, "writer", name + "good, reached the writer with end status " + std::to_string(status));
  else if (!good && status == 0)
    fail(state.frame.sfd_ns, "writer", name + fate_name(state.prediction.fate) + ", reached the writer good");
  else if (good && length != state.prediction.length)
    fail(state.frame.sfd_ns, "writer", name + std::to_string(state.prediction.length) +
                                           " bytes, end word length " + std::to_string(length));
}

// Counted frames of a port in order, with their bins, for one choice of the undecided frames
// (bit k of `mask` counts undecided[k]). The choice must put every frame whose counter event
// certainly fell by a control write's cycle before that write's count, and none after it.
bool Checker::State::walk(unsigned port, const std::vector<size_t>& undecided, uint32_t mask,
                          uint64_t low, uint64_t low_cycle, uint64_t high, uint64_t high_cycle,
                          std::vector<Counted>& counted) const {
  const WriterPort& writer = writers[port];
  counted.clear();
  uint64_t index = 0;
  bool have_earlier = false;
  uint64_t earlier_stamp = 0, earlier_end = 0;
  size_t next_undecided = 0;
  for (size_t i = 0; i < writer.entries.size(); i++) {
    const WriterEntry& entry = writer.entries[i];
    Decision decision = decide(entry, writer);
    bool take = decision == Decision::Counted;
    if (decision == Decision::Undecided) {
      if (next_undecided < undecided.size() && undecided[next_undecided] == i)
        take = (mask >> next_undecided++) & 1;
    }
    if (!take) continue;
    auto check_boundary = [&](uint64_t count, uint64_t cycle) {
      if (cycle == kUnknownTime) return true;
      if (entry.end_cycle + kEventCycles <= cycle && index >= count) return false;
      if (entry.end_cycle >= cycle && index < count) return false;
      return true;
    };
    if (!check_boundary(low, low_cycle) || !check_boundary(high, high_cycle)) return false;
    Counted frame;
    frame.index = index++;
    frame.length_bin = length_bin(entry_length(entry));
    frame.interval_bin = -1;
    if (have_earlier && !off_between(writer, earlier_end, entry.start_cycle))
      frame.interval_bin = int(interval_bin(stamp_interval_ns(earlier_stamp, entry.stamp)));
    frame.end_cycle = entry.end_cycle;
    counted.push_back(frame);
    have_earlier = true;
    earlier_stamp = entry.stamp;
    earlier_end = entry.end_cycle;
  }
  return index >= high;
}

// INGRESS WRITER PROBE
void Checker::writer_start(unsigned port, uint64_t stamp, uint64_t cycle) {
  State& s = *state_;
  if (port >= kPorts) return s.fail(0, "usage", "writer_start for a bad port");
  s.writers[port].queue.push_back(State::WriterEvent{true, stamp, cycle});
  s.writer_process(port, false);
}

void Checker::writer_end(unsigned port, uint64_t payload, uint64_t cycle) {
  State& s = *state_;
  if (port >= kPorts) return s.fail(0, "usage", "writer_end for a bad port");
  s.writers[port].queue.push_back(State::WriterEvent{false, payload, cycle});
  s.writer_process(port, false);
}

void Checker::writer_off(unsigned port, bool off, uint64_t cycle) {
  State& s = *state_;
  if (port >= kPorts) return s.fail(0, "usage", "writer_off for a bad port");
  std::vector<Interval>& periods = s.writers[port].off;
  bool open = !periods.empty() && periods.back().to == kUnknownTime;
  if (off && !open) periods.push_back(Interval{cycle, kUnknownTime, false});
  if (!off && open) periods.back().to = cycle > 0 ? cycle - 1 : 0;
}

void Checker::writer_flush(uint64_t cycle) { state_->writer_flushes.push_back(cycle); }

void Checker::writer_reset(uint64_t cycle) {
  State& s = *state_;
  for (unsigned port = 0; port < kPorts; port++) {
    s.writer_process(port, false);
    State::WriterPort& writer = s.writers[port];
    for (State::WriterEntry& entry : writer.entries) s.judge_end(port, entry);
    writer.queue.clear();
    writer.entries.clear();
    writer.have_stamp = false;
    bool open = !writer.off.empty() && writer.off.back().to == kUnknownTime;
    writer.off.clear();
    if (open) writer.off.push_back(Interval{cycle, kUnknownTime, false});
  }
  s.writer_flushes.clear();
  s.controls.clear();
  s.writer_epoch++;
}

int Checker::histogram_control(unsigned bits, uint64_t load_value, const uint64_t counted[kPorts],
                               uint64_t cycle) {
  State& s = *state_;
  State::Control control;
  control.bits = bits & 7;
  control.load = load_value & kBinTop;
  for (unsigned port = 0; port < kPorts; port++) control.counted[port] = counted[port];
  control.cycle = cycle;
  s.controls.push_back(control);
  if (!(bits & 1)) return -1;
  s.freezes.push_back(State::Freeze{s.writer_epoch, s.controls.size() - 1});
  return int(s.freezes.size() - 1);
}

unsigned Checker::histograms_undecided() const { return state_->histograms_undecided; }

// For each port the frozen bins hold the live start value (zero, or the load value in every bin
// of the layout)
// plus the frames counted from the latest clear or load up to the freeze, taken from the count
// of counter events at each of those writes.
HistogramJudgement Checker::check_histograms(int freeze, const HistogramCopy& copy,
                                             uint64_t flags_from, uint64_t flags_to,
                                             uint64_t time_ns, unsigned bins_read) {
  State& s = *state_;
  HistogramJudgement judgement;
  if (freeze < 0 || size_t(freeze) >= s.freezes.size() ||
      s.freezes[size_t(freeze)].epoch != s.writer_epoch) {
    s.fail(time_ns, "usage", "histograms checked for a freeze before the latest cell reset");
    return judgement;
  }
  size_t at = s.freezes[size_t(freeze)].control;
  const State::Control& control = s.controls[at];

  // the live interval that the freeze copied, and the one after it
  int start = -1;
  for (size_t i = 0; i < at; i++)
    if (s.controls[i].bits & 6) start = int(i);
  auto start_value = [&](int index) -> uint64_t {
    if (index < 0) return 0;
    unsigned bits = s.controls[size_t(index)].bits;
    return (bits & 2) && !(bits & 4) ? s.controls[size_t(index)].load : 0;
  };
  uint64_t live_value = start_value(start);
  bool cleared_here = control.bits & 6;
  uint64_t after_value = cleared_here ? start_value(int(at)) : live_value;

  uint32_t frozen_flags = 0, live_low = 0, live_high = 0;
  bool live_known = true;
  for (unsigned port = 0; port < kPorts; port++) {
    State::WriterPort& writer = s.writers[port];
    s.writer_process(port, false);
    for (State::WriterEntry& entry : writer.entries)
      if (entry.ended && entry.end_cycle < control.cycle) s.judge_end(port, entry);

    uint64_t low = start >= 0 ? s.controls[size_t(start)].counted[port] : 0;
    uint64_t low_cycle = start >= 0 ? s.controls[size_t(start)].cycle : kUnknownTime;
    uint64_t high = control.counted[port];
    std::vector<size_t> undecided;
    for (size_t i = 0; i < writer.entries.size(); i++)
      if (writer.entries[i].ended && writer.entries[i].end_cycle < control.cycle &&
          s.decide(writer.entries[i], writer) == State::Decision::Undecided)
        undecided.push_back(i);
    std::string name = "port " + std::to_string(port) + ": ";
    if (undecided.size() > kMostUndecided) undecided.resize(kMostUndecided);

    // every choice of the undecided frames that the counts allow
    using Bins = std::array<std::array<uint64_t, kHistogramBins>, 2>;
    std::vector<Bins> predictions;
    std::vector<uint32_t> masks;
    std::vector<State::Counted> counted, chosen;
    for (uint32_t mask = 0; mask < (1u << undecided.size()); mask++) {
      if (!s.walk(port, undecided, mask, low, low_cycle, high, control.cycle, counted)) continue;
      Bins bins{};
      for (const State::Counted& frame : counted) {
        if (frame.index < low || frame.index >= high) continue;
        bins[0][frame.length_bin]++;
        if (frame.interval_bin >= 0) bins[1][size_t(frame.interval_bin)]++;
      }
      if (std::find(predictions.begin(), predictions.end(), bins) == predictions.end()) {
        predictions.push_back(bins);
        if (predictions.size() == 1) chosen = counted;
      }
      masks.push_back(mask);
    }

    if (predictions.empty()) {
      // no choice fits: show the bins of the frames the model counts, first `high` of them
      uint64_t certain = 0, possible = 0;
      for (const State::WriterEntry& entry : writer.entries) {
        State::Decision decision = s.decide(entry, writer);
        if (entry.ended && entry.end_cycle + kEventCycles <= control.cycle &&
            decision == State::Decision::Counted)
          certain++;
        if (entry.ended && entry.end_cycle < control.cycle &&
            (decision == State::Decision::Counted || decision == State::Decision::Undecided))
          possible++;
      }
      s.fail(time_ns, "histogram", name + "counter events show " + std::to_string(high) +
                                       " counted frames at the freeze and " + std::to_string(low) +
                                       " at the latest clear, the model counts " +
                                       std::to_string(certain) + " to " + std::to_string(possible));
      s.walk(port, undecided, 0, 0, kUnknownTime, 0, kUnknownTime, counted);
      Bins bins{};
      for (const State::Counted& frame : counted) {
        if (frame.index < low || frame.index >= high) continue;
        bins[0][frame.length_bin]++;
        if (frame.interval_bin >= 0) bins[1][size_t(frame.interval_bin)]++;
      }
      predictions.push_back(bins);
      chosen = counted;
    } else if (masks.size() == 1) {
      for (size_t k = 0; k < undecided.size(); k++)
        writer.entries[undecided[k]].resolved = int((masks[0] >> k) & 1);
    }

    for (unsigned kind = 0; kind < 2; kind++) {
      unsigned h = 2 * port + kind;
      const char* what = kind ? "interval" : "length";
      if (predictions.size() > 1) {
        bool same = true;
        for (const Bins& bins : predictions) same = same && bins[kind] == predictions[0][kind];
        if (!same) {
          judgement.undecided++;
          s.histograms_undecided++;
          judgement.lines.push_back("histogram " + std::to_string(h) + " (" + what + ", " + name +
                                    std::to_string(undecided.size()) + " frames near a flush or "
                                    "the port going down, " + std::to_string(predictions.size()) +
                                    " choices fit the counts): undecided");
          continue;
        }
      }
      const auto& events = predictions[0][kind];
      unsigned used = kind ? kIntervalBins : kLengthBins;
      bool saturated = false;
      unsigned wrong = 0;
      std::string first;
      for (unsigned bin = 0; bin < kHistogramBins; bin++) {
        judgement.predicted_events[h] += events[bin];
        uint64_t sum = (bin < used ? live_value : 0) + events[bin];
        if (sum > kBinTop) saturated = true;
        uint64_t expected = std::min(sum, kBinTop);
        if (bin >= bins_read || copy.bins[h][bin] == expected) continue;
        if (wrong++ < 3)
          first += (first.empty() ? "" : ", ") + std::string("bin ") + std::to_string(bin) + " read " +
                   std::to_string(copy.bins[h][bin]) + " predicted " + std::to_string(expected);
      }
      if (saturated) frozen_flags |= 1u << h;
      if (wrong == 0) {
        judgement.equal++;
        continue;
      }
      judgement.differ++;
      std::string line = "histogram " + std::to_string(h) + " (" + what + ", " + name +
                         std::to_string(wrong) + " bins differ: " + first + ")";
      judgement.lines.push_back(line);
      s.fail(time_ns, "histogram", line);
    }

    // live flags at the read, from the frames counted after the freeze's own clear or load
    uint64_t from = cleared_here ? high : low;
    if (predictions.size() > 1) live_known = false;
    std::array<uint64_t, kHistogramBins> certain[2] = {}, possible[2] = {};
    for (const State::Counted& frame : chosen) {
      if (frame.index < from) continue;
      bool sure = frame.end_cycle + kEventCycles <= flags_from;
      bool maybe = frame.end_cycle <= flags_to;
      if (sure) certain[0][frame.length_bin]++;
      if (maybe) possible[0][frame.length_bin]++;
      if (frame.interval_bin >= 0) {
        if (sure) certain[1][size_t(frame.interval_bin)]++;
        if (maybe) possible[1][size_t(frame.interval_bin)]++;
      }
    }
    for (const State::WriterEntry& entry : writer.entries)
      if (entry.ended && entry.end_cycle >= control.cycle && entry.end_cycle <= flags_to &&
          s.decide(entry, writer) == State::Decision::Undecided)
        live_known = false;
    for (unsigned kind = 0; kind < 2; kind++)
      for (unsigned bin = 0; bin < (kind ? kIntervalBins : kLengthBins); bin++) {
        if (after_value + certain[kind][bin] > kBinTop) live_low |= 1u << (2 * port + kind);
        if (after_value + possible[kind][bin] > kBinTop) live_high |= 1u << (2 * port + kind);
      }
  }

  // frozen flags
  judgement.frozen_flags_equal = (copy.flags & 0xFFFF) == frozen_flags;
  char text[160];
  std::snprintf(text, sizeof text, "HIST_FLAGS [15:0] read %04X, predicted %04X", copy.flags & 0xFFFF,
                frozen_flags);
  if (!judgement.frozen_flags_equal) {
    judgement.lines.push_back(text);
    s.fail(time_ns, "histogram", text);
  }
  // A live flag is judged only where the frames counted by the read cannot change it.
  judgement.live_flags_decided = live_known && live_low == live_high;
  judgement.live_flags_equal = (copy.flags >> 16) == live_low;
  std::snprintf(text, sizeof text, "HIST_FLAGS [31:16] read %04X, predicted %04X%s", copy.flags >> 16,
                live_low, judgement.live_flags_decided ? "" : " or with later frames " );
  if (!judgement.live_flags_decided) {
    std::snprintf(text, sizeof text, "HIST_FLAGS [31:16] read %04X, predicted %04X to %04X: undecided",
                  copy.flags >> 16, live_low, live_high);
    judgement.lines.push_back(text);
    s.histograms_undecided++;
  } else if (!judgement.live_flags_equal) {
    judgement.lines.push_back(text);
    s.fail(time_ns, "histogram", text);
  }
  return judgement;
}

// CHECKER
Checker::Checker(const CheckerConfig& config) : state_(new State) {
  state_->config = config;
  state_->expected_sequence = config.first_sequence;
}

Checker::~Checker() { delete state_; }

size_t Checker::add_frame(const Frame& frame) {
  State& s = *state_;
  size_t index = s.frames.size();
  if (frame.port >= kPorts) {
    s.fail(frame.sfd_ns, "stimulus", "frame for port " + std::to_string(frame.port));
    return kNoFrame;
  }
  State::Port& port = s.ports[frame.port];
  if (!port.frames.empty() && s.frames[port.frames.back()].frame.sfd_ns > frame.sfd_ns)
    s.fail(frame.sfd_ns, "stimulus",
           "port " + std::to_string(frame.port) + " frames added out of SFD order");
  if (frame.last_byte_ns < frame.sfd_ns)
    s.fail(frame.sfd_ns, "stimulus", "last byte before SFD");

  FrameState state;
  state.frame = frame;
  s.frames.push_back(state);
  s.extra.push_back(FrameExtra());
  if (s.held_at_sfd(frame.sfd_ns))
    s.extra[index].reset_skipped = true;
  else if (s.epoch_started && frame.sfd_ns < s.reset_to_ns + s.config.reset_settle_ns)
    s.extra[index].reset_uncertain = true;
  port.frames.push_back(index);
  s.refresh(index);
  s.writer_process(frame.port, false);
  return index;
}

void Checker::clock_stop(unsigned port, uint64_t time_ns) {
  State& s = *state_;
  if (port >= kPorts) return s.fail(time_ns, "stimulus", "clock_stop for a bad port");
  State::Port& state = s.ports[port];
  state.stopped = true;
  state.stop_ns = time_ns;
  state.stops.push_back(time_ns);
  state.windows.push_back(Interval{time_ns, UINT64_MAX, true});
  s.refresh_port(port);
}

void Checker::clock_start(unsigned port, uint64_t time_ns, uint64_t recovery_ns) {
  State& s = *state_;
  if (port >= kPorts) return s.fail(time_ns, "stimulus", "clock_start for a bad port");
  State::Port& state = s.ports[port];
  if (!state.stopped) return s.fail(time_ns, "stimulus", "clock_start without clock_stop");
  state.stopped = false;
  for (Interval& window : state.windows)
    if (window.from == state.stop_ns && window.to == UINT64_MAX) window.to = time_ns + recovery_ns;
  s.refresh_port(port);
}

void Checker::uncertain(unsigned port, uint64_t from_ns, uint64_t to_ns) {
  State& s = *state_;
  if (port >= kPorts) return s.fail(from_ns, "stimulus", "uncertain window for a bad port");
  s.ports[port].windows.push_back(Interval{from_ns, to_ns, false});
  s.refresh_port(port);
}

void Checker::credit_stall(uint64_t from_ns, uint64_t to_ns) {
  state_->stalls.push_back(Interval{from_ns, to_ns, false});
}

void Checker::latency_unchecked(uint64_t from_ns, uint64_t to_ns) {
  state_->unchecked.push_back(Interval{from_ns, to_ns, false});
}

void Checker::expect_cut_records(unsigned count) { state_->cuts_allowed += count; }

void Checker::allow_link_fill(bool allow) { state_->link_fill_allowed = allow; }

void Checker::link_word(uint64_t word, uint64_t time_ns) {
  State& s = *state_;
  s.last_time_ns = time_ns;
  if (!s.current.empty()) {
    s.current.push_back(word);
    if (s.current.size() >= s.current_length) s.end_record();
    return;
  }

  if (word == kIdleWord) {
    s.garbage_run = false;
    return;
  }
  if ((word & 0xFFFF) != kSync) {
    if (!s.garbage_run) s.fail(time_ns, "framing", "word " + hex(word) + " outside a record");
    s.garbage_run = true;
    return;
  }

  s.garbage_run = false;
  Header header = decode_header(word);
  s.current.push_back(word);
  s.current_time_ns = time_ns;
  s.current_length = std::max(2u, header.record_words);
}

void Checker::link_restart(uint64_t time_ns) {
  State& s = *state_;
  s.last_time_ns = time_ns;
  if (!s.current.empty()) {
    s.current.resize(s.current_length, kFillerWord);
    s.restart_partial = true;
    s.end_record();
    s.restart_partial = false;
  }
  s.sequence_known = s.sequence_after_reset ? s.sequence_known : false;
  s.previous_error_known = false;
  s.garbage_run = false;
  for (State::Port& port : s.ports) port.restart_pending = true;
}

void Checker::cell_reset(uint64_t from_ns, uint64_t to_ns, uint64_t released_ns) {
  State& s = *state_;
  if (to_ns < from_ns) s.fail(from_ns, "stimulus", "cell reset ends before it starts");
  if (released_ns > from_ns) s.reset_holds.push_back(Interval{from_ns, released_ns, true});
  for (size_t i = 0; i < s.frames.size(); i++) {
    if (s.frames[i].appeared) continue;
    if (s.held_at_sfd(s.frames[i].frame.sfd_ns))
      s.extra[i].reset_skipped = true;
    else if (s.frames[i].frame.sfd_ns < to_ns + s.config.reset_settle_ns)
      s.extra[i].reset_uncertain = true;
    s.refresh(i);
  }
  s.epoch_started = true;
  s.epoch++;
  s.epoch_start_ns = from_ns > s.config.reset_settle_ns ? from_ns - s.config.reset_settle_ns : 0;
  s.reset_to_ns = to_ns;
  s.sequence_after_reset = true;
  s.previous_error_expected = false;
  s.previous_error_known = true;
  s.cells_lost = 0;
  s.flushes = 0;
  s.cuts_epoch = 0;
  s.link_lost_records = 0;
  for (State::Port& port : s.ports) {
    port.reconciled = false;
    port.link_lost = 0;
  }
}

void Checker::buffer_flush(uint64_t time_ns) {
  State& s = *state_;
  s.cells_lost = 0;
  s.flushes++;
  s.flush_times.push_back(time_ns);
  s.flush_fills = 1;
}

void Checker::buffer_flush() { buffer_flush(kUnknownTime); }

// The writers wait from each flush until the free list is rebuilt. Flushes close together make
// one long wait.
std::vector<Interval> Checker::State::writer_waits() const {
  std::vector<Interval> waits;
  std::vector<uint64_t> sorted = flush_times;
  std::sort(sorted.begin(), sorted.end());
  for (uint64_t flush : sorted) {
    if (flush == kUnknownTime) continue;
    uint64_t from = flush > kFlushMarginNs ? flush - kFlushMarginNs : 0;
    if (!waits.empty() && from <= waits.back().to)
      waits.back().to = std::max(waits.back().to, flush + kFlushStallNs);
    else
      waits.push_back(Interval{from, flush + kFlushStallNs, false});
  }
  return waits;
}

unsigned Checker::State::drop_causes(size_t index, const Steps& cells, const Steps& queue,
                                     const std::vector<Interval>& waits) const {
  const FrameState& state = frames[index];
  const FrameExtra& more = extra[index];
  const Frame& frame = state.frame;
  const Port& port = ports[frame.port];
  auto bit = [](Counter counter) { return 1u << static_cast<unsigned>(counter); };
  const unsigned all_drops = ((1u << kCounters) - 1) & ~(bit(Counter::FramesQueued) | bit(Counter::BytesQueued));

  if (state.uncertain) return all_drops | 1u << kUncounted;
  if (more.reset_skipped) return bit(Counter::DropOverflow);

  unsigned causes = 0;
  uint64_t last = more.effective_last_ns;
  bool good = state.prediction.fate == Fate::Record;
  switch (state.prediction.fate) {
    case Fate::DropCrc: causes |= bit(Counter::DropCrc); break;
    case Fate::DropRunt: causes |= bit(Counter::DropRunt); break;
    case Fate::DropOversize: causes |= bit(Counter::DropOversize); break;
    case Fate::DropAbort: causes |= bit(Counter::DropAbort); break;
    case Fate::DropLostClock: causes |= bit(Counter::DropLostClock); break;
    case Fate::Record: {
      unsigned capacity = kCells - std::min(cells_lost_ever, kCells);
      if (cells.peak(frame.sfd_ns, last + kDropHoldNs) > int64_t(capacity)) causes |= bit(Counter::DropNoCell);
      uint64_t from = last > kStopWindowNs ? last - kStopWindowNs : 0;
      if (queue.peak(from, last + kStopWindowNs) >= int64_t(kDescriptorSlots))
        causes |= bit(Counter::DropNoDescriptor);
      break;
    }
  }

  // A flush drops the frame in progress and, for a good frame, any queued frame. A frame that
  // started while the writers were already waiting stays in its crossing FIFO and is not dropped.
  for (uint64_t flush : flush_times) {
    if (flush == kUnknownTime) {
      causes |= bit(Counter::DropFlush);
      continue;
    }
    uint64_t reached = flush + kFlushMarginNs;
    for (const Interval& wait : waits)
      if (flush >= wait.from && flush <= wait.to) reached = std::min(reached, wait.from + 2 * kFlushMarginNs);
    bool started = frame.sfd_ns <= reached;
    if (started && (good || last + kFlushMarginNs >= flush)) causes |= bit(Counter::DropFlush);
  }

  // While the writers wait, a crossing FIFO fills. The frame during which it fills is closed early
  // or skipped, and later frames are skipped until the writers run again.
  for (const Interval& wait : waits) {
    if (frame.sfd_ns < wait.from || frame.sfd_ns > wait.to) continue;
    unsigned words = unsigned((frame.sfd_ns - wait.from) / 128 + 1);
    bool full = false, first_missing = true;
    for (size_t other : port.frames) {
      const FrameState& earlier = frames[other];
      if (earlier.frame.sfd_ns < wait.from) continue;
      if (other == index) break;
      words += 2 + (earlier.prediction.length + 7) / 8;
      if (words >= kOverflowWords) full = true;
      if (full && !earlier.appeared && earlier.prediction.fate == Fate::Record) first_missing = false;
    }
    words += 2 + (state.prediction.length + 7) / 8;
    if (words < kOverflowWords) continue;
    causes |= bit(Counter::DropOverflow);
    if (first_missing) causes |= bit(Counter::DropAbort);
    if (!first_missing && good) causes = (causes & ~all_drops) | bit(Counter::DropOverflow);
  }

  // A frame that ended just before its port went down may still have been in the crossing FIFO.
  for (uint64_t stop : port.stops)
    if (last <= stop && last + kStopWindowNs >= stop) causes |= bit(Counter::DropLostClock);
  return causes;
}

// ACCOUNTING
void Checker::reconcile(unsigned port, const PortCounters& counters, uint64_t time_ns) {
  State& s = *state_;
  if (port >= kPorts) return s.fail(time_ns, "accounting", "reconcile for a bad port");
  State::Port& state = s.ports[port];

  // cells and this port's descriptors over time, from the frames and records
  std::vector<std::pair<uint64_t, int64_t>> cell_deltas, queue_deltas;
  for (size_t i = 0; i < s.frames.size(); i++) {
    const FrameState& frame = s.frames[i];
    int64_t cells = frame.prediction.cells;
    uint64_t until = frame.appeared ? s.records[frame.record].arrival_ns
                                    : s.extra[i].effective_last_ns + kDropHoldNs;
    // A good frame that left no record may have been queued until a flush dropped it.
    if (!frame.appeared && frame.prediction.fate == Fate::Record)
      for (uint64_t flush : s.flush_times)
        if (flush != kUnknownTime && flush >= frame.frame.sfd_ns) {
          until = std::max(until, flush + kFlushMarginNs);
          break;
        }
    cell_deltas.push_back({frame.frame.sfd_ns, cells});
    cell_deltas.push_back({until, -cells});
    if (frame.appeared && frame.frame.port == port) {
      queue_deltas.push_back({s.extra[i].effective_last_ns, 1});
      queue_deltas.push_back({until, -1});
    }
  }
  Steps cells, queue;
  cells.build(std::move(cell_deltas));
  queue.build(std::move(queue_deltas));
  std::vector<Interval> waits = s.writer_waits();

  uint64_t total = 0, appeared = 0, link_candidates = 0, uncertain_missing = 0;
  uint64_t bytes = 0, link_bytes = 0, flush_queued = 0, flush_bytes = 0;
  uint64_t low[kCounters] = {}, high[kCounters] = {};
  std::vector<size_t> unexplained;
  for (size_t index : state.frames) {
    const FrameState& frame = s.frames[index];
    if (!s.in_epoch(index)) continue;
    total++;
    if (frame.appeared) {
      appeared++;
      bytes += frame.prediction.length;
      continue;
    }
    // A frame lost at a link restart was queued. An uncertain one may also have gone otherwise.
    bool link = frame.prediction.fate == Fate::Record &&
                (s.extra[index].link_candidate || (!frame.missing && s.link_exposed(port, frame)));
    if (link) {
      link_candidates++;
      link_bytes += frame.prediction.length;
      if (!frame.uncertain) continue;
    }
    unsigned causes = s.drop_causes(index, cells, queue, waits);
    if (causes & 1u << kUncounted) uncertain_missing++;
    unsigned drop_bits = causes & ((1u << kCounters) - 1);
    if (drop_bits == 0) unexplained.push_back(index);
    bool only = drop_bits && !(drop_bits & (drop_bits - 1)) && !(causes & 1u << kUncounted);
    for (unsigned c = 0; c < kCounters; c++) {
      if (!(drop_bits >> c & 1)) continue;
      high[c]++;
      if (only) low[c]++;
    }
    // A queued frame dropped by a flush may already be in FRAMES_QUEUED.
    if (frame.prediction.fate == Fate::Record && !frame.uncertain &&
        (drop_bits >> static_cast<unsigned>(Counter::DropFlush) & 1)) {
      flush_queued++;
      flush_bytes += frame.prediction.length;
    }
  }

  std::string name = "port " + std::to_string(port) + ": ";
  auto number = [](uint64_t value) { return std::to_string(value); };
  uint64_t queued = counters[Counter::FramesQueued];
  uint64_t queued_bytes = counters[Counter::BytesQueued];

  // A flush drops at most one frame a port from the writer, so all but one a flush of the frames
  // in DROP_FLUSH were queued and are in FRAMES_QUEUED as well.
  uint64_t flushed = counters[Counter::DropFlush];
  uint64_t flushed_queued = flushed > s.flushes ? flushed - s.flushes : 0;
  if (queued < appeared + flushed_queued || queued - appeared > link_candidates + flush_queued)
    s.fail(time_ns, "accounting", name + "FRAMES_QUEUED " + number(queued) + ", records seen " +
                                      number(appeared) + ", frames lost at a link restart " +
                                      number(link_candidates) +
                                      (flush_queued ? ", frames a flush may drop " + number(flush_queued) : ""));
  uint64_t unseen = queued >= appeared ? queued - appeared : 0;
  uint64_t link_lost = std::min(unseen - std::min(unseen, flushed_queued), link_candidates);
  state.link_lost = unsigned(link_lost);

  uint64_t bytes_extra = queued_bytes - bytes;
  if (queued_bytes < bytes ||
      (link_candidates + flush_queued == 0 ? bytes_extra != 0 : bytes_extra > link_bytes + flush_bytes))
    s.fail(time_ns, "accounting", name + "BYTES_QUEUED " + number(queued_bytes) +
                                      ", bytes in records seen " + number(bytes));

  // every drop counter exactly, or within the frames whose cause cannot be told
  uint64_t drops = 0;
  for (unsigned c = static_cast<unsigned>(Counter::DropCrc); c < kCounters; c++) {
    uint64_t value = counters.value[c];
    drops += value;
    if (value >= low[c] && value <= high[c]) continue;
    std::string expected = low[c] == high[c] ? "predicted " + number(low[c])
                                             : "predicted " + number(low[c]) + " to " + number(high[c]);
    s.fail(time_ns, "accounting", name + counter_name(static_cast<Counter>(c)) + " " + number(value) +
                                      ", " + expected);
  }

  if (!unexplained.empty()) {
    const Frame& first = s.frames[unexplained.front()].frame;
    s.fail(time_ns, "accounting", name + number(unexplained.size()) +
                                      " frames left no record and no drop cause can apply, the first " +
                                      number(first.bytes.size() ? first.bytes.size() : s.frames[unexplained.front()].prediction.length) +
                                      " bytes with SFD at " + number(first.sfd_ns) + " ns");
  }

  uint64_t counted = queued + drops;
  counted -= std::min(counted - std::min(counted, total), flush_queued);
  if (counted > total || counted + uncertain_missing < total) {
    std::ostringstream text;
    text << name << "counters account for " << counted << " frames (FRAMES_QUEUED " << queued
         << ", drops " << drops << ") of " << total << " (" << appeared << " seen, "
         << link_candidates << " possibly lost at a link restart, " << uncertain_missing
         << " uncertain, " << flush_queued << " that a flush may count twice)";
    s.fail(time_ns, "accounting", text.str());
  }
  state.reconciled = true;
  state.reconciled_frames = state.frames.size();
}

void Checker::check_free_count(uint32_t free_count, uint64_t time_ns) {
  State& s = *state_;
  if (free_count != expected_free_count())
    s.fail(time_ns, "cells", "free count " + std::to_string(free_count) + ", expected " +
                                 std::to_string(expected_free_count()));
}

void Checker::check_uncorrectable(uint32_t lt_uncorrectable, uint64_t time_ns) {
  State& s = *state_;
  if (lt_uncorrectable != s.cuts_epoch)
    s.fail(time_ns, "cells", "LT_UNCORRECTABLE " + std::to_string(lt_uncorrectable) +
                                 ", records padded " + std::to_string(s.cuts_epoch));
}

unsigned Checker::expected_free_count() const { return kCells - state_->cells_lost; }

void Checker::finish(uint64_t time_ns) {
  State& s = *state_;
  if (s.finished) return s.fail(time_ns, "usage", "finish called twice");
  if (time_ns == 0) time_ns = s.last_time_ns;

  if (!s.current.empty())
    s.fail(time_ns, "framing", "record incomplete at the end, " + std::to_string(s.current.size()) +
                                   " of " + std::to_string(s.current_length) + " words");

  for (unsigned port = 0; port < kPorts; port++) {
    State::Port& state = s.ports[port];
    bool epoch_frames = false;
    for (size_t index : state.frames) {
      FrameState& frame = s.frames[index];
      if (s.in_epoch(index)) epoch_frames = true;
      if (frame.appeared || frame.missing) continue;
      if (frame.prediction.fate != Fate::Record) continue;
      frame.missing = true;
      if (s.link_exposed(port, frame)) s.extra[index].link_candidate = true;
    }
    if (s.config.require_counters && epoch_frames && !state.reconciled)
      s.fail(time_ns, "accounting", "port " + std::to_string(port) + ": counters never given");
    else if (s.config.require_counters && epoch_frames &&
             state.reconciled_frames != state.frames.size())
      s.fail(time_ns, "accounting",
             "port " + std::to_string(port) + ": frames added after the last counter read");
  }

  unsigned link_lost = 0;
  bool all_reconciled = true;
  for (const State::Port& port : s.ports) {
    link_lost += port.link_lost;
    bool epoch_frames = false;
    for (size_t index : port.frames) epoch_frames = epoch_frames || s.in_epoch(index);
    all_reconciled = all_reconciled && (port.reconciled || !epoch_frames);
    if (!s.config.require_counters) all_reconciled = false;
  }
  if (all_reconciled && link_lost != s.link_lost_records)
    s.fail(time_ns, "accounting", "sequence numbers skip " + std::to_string(s.link_lost_records) +
                                      " records after link restarts, counters show " +
                                      std::to_string(link_lost) + " queued but not seen");

  for (unsigned port = 0; port < kPorts; port++) {
    s.writer_process(port, true);
    for (State::WriterEntry& entry : s.writers[port].entries) s.judge_end(port, entry);
  }

  s.judge_latency();
  s.finished = true;
}

// RESULTS
bool Checker::passed() const { return state_->finished && state_->mismatches.empty(); }

const std::vector<Mismatch>& Checker::mismatches() const { return state_->mismatches; }

const std::vector<RecordResult>& Checker::records() const { return state_->records; }

const std::vector<FrameState>& Checker::frames() const { return state_->frames; }

uint64_t Checker::max_latency_ns() const { return state_->max_latency_ns; }

unsigned Checker::latency_unjudged() const { return state_->latency_unjudged; }

std::string Checker::closing_line() const {
  const State& s = *state_;
  unsigned recorded = 0, dropped = 0, missing = 0;
  for (const FrameState& frame : s.frames) {
    if (frame.appeared)
      recorded++;
    else if (frame.prediction.fate != Fate::Record)
      dropped++;
    else
      missing++;
  }
  size_t count = s.mismatches.size() + s.mismatches_dropped;
  std::ostringstream line;
  line << "refmodel: " << s.records.size() << " records, " << s.frames.size() << " frames ("
       << recorded << " recorded, " << dropped << " predicted drops, " << missing
       << " missing), max latency " << s.max_latency_ns << " ns, " << count << " mismatches: "
       << (!s.finished ? "FAIL (finish not called)" : count ? "FAIL" : "PASS");
  return line.str();
}

std::string Checker::summary(size_t limit) const {
  const State& s = *state_;
  std::ostringstream text;
  size_t shown = 0;
  for (const Mismatch& mismatch : s.mismatches) {
    if (shown++ == limit) break;
    text << "mismatch " << mismatch.kind << " at " << mismatch.time_ns << " ns: " << mismatch.text
         << "\n";
  }
  size_t count = s.mismatches.size() + s.mismatches_dropped;
  if (count > limit) text << "... " << (count - limit) << " more mismatches\n";
  text << closing_line() << "\n";
  return text.str();
}

}  // namespace refmodel
