#include <algorithm>
#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "refmodel.h"

using namespace refmodel;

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

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "%016llx", static_cast<unsigned long long>(value));
  return text;
}

std::vector<uint8_t> counting_bytes(size_t length) {
  std::vector<uint8_t> bytes(length);
  for (size_t i = 0; i < length; i++) bytes[i] = uint8_t(i);
  return bytes;
}

bool has_kind(const Checker& checker, const std::string& kind) {
  for (const Mismatch& mismatch : checker.mismatches())
    if (mismatch.kind == kind) return true;
  return false;
}

size_t count_kind(const Checker& checker, const std::string& kind) {
  size_t count = 0;
  for (const Mismatch& mismatch : checker.mismatches())
    if (mismatch.kind == kind) count++;
  return count;
}

std::string listing(const Checker& checker) { return checker.summary(8); }

Frame make(unsigned port, size_t length, uint32_t seed, uint64_t sfd_ns, bool good_fcs = true) {
  Frame frame;
  frame.port = port;
  frame.bytes = build_frame(length, seed, good_fcs);
  frame.sfd_ns = sfd_ns;
  frame.last_byte_ns = sfd_ns + 8 * length;
  return frame;
}

// Link words the design should send: records in (stamp, port) order, a few idle words between.
struct Stream {
  std::vector<uint64_t> words;
  std::vector<uint64_t> times;
  uint16_t sequence = 0;
  bool previous_error = false;
  uint64_t time_ns = 0;

  void idle(unsigned count) {
    for (unsigned i = 0; i < count; i++) push(kIdleWord);
  }
  void push(uint64_t word) {
    words.push_back(word);
    times.push_back(time_ns);
    time_ns += 7;
  }
  void record(const Frame& frame, int64_t stamp_error = 0, int cut_cell = -1) {
    time_ns = std::max(time_ns, frame.last_byte_ns + 1000);
    uint64_t stamp = ns_to_stamp(uint64_t(int64_t(frame.sfd_ns) + stamp_error));
    for (uint64_t word :
         record_words(frame.bytes, frame.port, stamp, sequence++, previous_error, cut_cell))
      push(word);
    previous_error = cut_cell >= 1;
    idle(3);
  }
  void feed(Checker& checker) const {
    for (size_t i = 0; i < words.size(); i++) checker.link_word(words[i], times[i]);
  }
};

CheckerConfig config() {
  CheckerConfig result;
  result.stamp_bound_ns = 40;
  result.keep_bytes = true;
  return result;
}

PortCounters counters(uint32_t queued, uint32_t bytes) {
  PortCounters result;
  result[Counter::FramesQueued] = queued;
  result[Counter::BytesQueued] = bytes;
  return result;
}

void reconcile_clean(Checker& checker, const std::vector<Frame>& frames) {
  PortCounters per_port[kPorts];
  for (const Frame& frame : frames) {
    Prediction prediction = predict(frame);
    PortCounters& port = per_port[frame.port];
    switch (prediction.fate) {
      case Fate::Record:
        port[Counter::FramesQueued]++;
        port[Counter::BytesQueued] += prediction.length;
        break;
      case Fate::DropCrc: port[Counter::DropCrc]++; break;
      case Fate::DropRunt: port[Counter::DropRunt]++; break;
      case Fate::DropOversize: port[Counter::DropOversize]++; break;
      case Fate::DropAbort: port[Counter::DropAbort]++; break;
      case Fate::DropLostClock: port[Counter::DropLostClock]++; break;
    }
  }
  for (unsigned port = 0; port < kPorts; port++) checker.reconcile(port, per_port[port]);
}

// Eight ports, staggered starts, mixed lengths; returns frames in SFD order per port.
std::vector<Frame> traffic(unsigned count) {
  std::vector<Frame> frames;
  uint64_t next[kPorts];
  for (unsigned port = 0; port < kPorts; port++) next[port] = 1000 + 97 * port;
  static const size_t kLengths[] = {64, 65, 127, 128, 300, 1518, 64, 9018, 72, 1000};
  for (unsigned i = 0; i < count; i++) {
    unsigned port = (i * 5) % kPorts;
    size_t length = kLengths[i % 10];
    Frame frame = make(port, length, 100 + i, next[port]);
    next[port] = frame.last_byte_ns + 96 + 8 * (i % 7);
    frames.push_back(frame);
  }
  return frames;
}

std::vector<const Frame*> merge_order(const std::vector<Frame>& frames) {
  std::vector<const Frame*> order;
  for (const Frame& frame : frames)
    if (predict(frame).fate == Fate::Record) order.push_back(&frame);
  std::stable_sort(order.begin(), order.end(), [](const Frame* a, const Frame* b) {
    return a->sfd_ns != b->sfd_ns ? a->sfd_ns < b->sfd_ns : a->port < b->port;
  });
  return order;
}

// Record arrival a little after the later of its own last byte and every earlier start's.
Stream clean_stream(const std::vector<Frame>& frames, uint64_t* max_latency = nullptr,
                    uint64_t delay_ns = 2000) {
  Stream stream;
  uint64_t latest = 0;
  std::vector<const Frame*> all;
  for (const Frame& frame : frames) all.push_back(&frame);
  for (const Frame* frame : merge_order(frames)) {
    for (const Frame* other : all)
      if (other->sfd_ns <= frame->sfd_ns) latest = std::max(latest, other->last_byte_ns);
    stream.time_ns = std::max(stream.time_ns, latest + delay_ns);
    if (max_latency) *max_latency = std::max(*max_latency, stream.time_ns - latest);
    stream.record(*frame);
  }
  return stream;
}

}  // namespace

// KNOWN ANSWERS
static void test_crc() {
  const char* check_string = "123456789";
  check(crc32(reinterpret_cast<const uint8_t*>(check_string), 9) == 0xCBF43926u, "check value");
  const char* fox = "The quick brown fox jumps over the lazy dog";
  check(crc32(reinterpret_cast<const uint8_t*>(fox), std::strlen(fox)) == 0x414FA339u, "fox");
  check(crc32(nullptr, 0) == 0, "empty");

  std::vector<uint8_t> body(check_string, check_string + 9);
  append_fcs(body);
  check(body.size() == 13 && body[9] == 0x26 && body[10] == 0x39 && body[11] == 0xF4 &&
            body[12] == 0xCB,
        "FCS is sent low byte first");
  check(crc32(body) == 0x2144DF1Cu, "residue over data and FCS");
  check(fcs_good(body), "fcs_good on a good frame");
  body[3] ^= 0x10;
  check(!fcs_good(body), "fcs_good on a corrupted frame");
}

static void test_frame_building() {
  for (size_t length : {0u, 3u, 4u, 18u, 63u, 64u, 65u, 1518u, 9017u, 9018u, 12000u}) {
    std::vector<uint8_t> good = build_frame(length, 7);
    check(good.size() == length, "length " + std::to_string(length));
    if (length >= 4) check(fcs_good(good), "good FCS at " + std::to_string(length));
    if (length >= 4) check(!fcs_good(build_frame(length, 7, false)), "bad FCS at " + std::to_string(length));
  }
  const uint8_t destination[6] = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
  const uint8_t source[6] = {0x02, 0, 0, 0, 0, 9};
  std::vector<uint8_t> frame = build_frame(destination, source, 0x0806, {1, 2, 3});
  check(frame.size() == 64, "short payload padded to 64 bytes");
  check(frame[12] == 0x08 && frame[13] == 0x06 && frame[14] == 1 && frame[17] == 0, "type and pad");
  check(fcs_good(frame), "built frame FCS");
  check(build_frame(100, 1) != build_frame(100, 2), "seed changes the payload");
}

static void test_record_64() {
  std::vector<uint64_t> words =
      record_words(counting_bytes(64), 3, 0x0000000A3B9AC9FFull, 5, false);
  check(words.size() == 10, "10 words");
  check(words[0] == 0x000500400143C35Aull, "header word 0 " + hex(words[0]));
  check(words[1] == 0x0000000A3B9AC9FFull, "header word 1");
  check(words[2] == 0x0706050403020100ull, "first payload word " + hex(words[2]));
  check(words[9] == 0x3F3E3D3C3B3A3938ull, "last payload word " + hex(words[9]));
  check(cells_for_length(64) == 1, "one cell");
  Header header = decode_header(words[0]);
  check(header.sync == 0xC35A && header.port == 3 && !header.previous_error &&
            header.record_words == 10 && header.frame_length == 64 && header.sequence == 5 &&
            header.reserved_zero,
        "decode");
}

static void test_record_65() {
  std::vector<uint64_t> words = record_words(counting_bytes(65), 0, 0x12345678ull, 0xFFFF, true);
  check(words.size() == 11, "11 words");
  check(words[0] == 0xFFFF00410168C35Aull, "header word 0 " + hex(words[0]));
  check(words[9] == 0x3F3E3D3C3B3A3938ull, "word 9");
  check(words[10] == 0x0000000000000040ull, "zero padding " + hex(words[10]));
  check(cells_for_length(65) == 2, "two cells");
}

static void test_record_9018_and_9019() {
  std::vector<uint64_t> words = record_words(counting_bytes(9018), 7, 0, 0x1234, false);
  check(words.size() == 1130, "1,130 words");
  check(words[0] == 0x1234233A8D47C35Aull, "header word 0 " + hex(words[0]));
  check(words[1129] == 0x0000000000003938ull, "last word " + hex(words[1129]));
  check(cells_for_length(9018) == 141, "141 cells");

  Frame largest;
  largest.bytes = build_frame(9018, 3);
  Prediction fit = predict(largest);
  check(fit.fate == Fate::Record && fit.record_words == 1130 && fit.cells == 141, "9,018 bytes recorded");

  Frame limit;
  limit.bytes = build_frame(9019, 3);
  Prediction over = predict(limit);
  check(over.fate == Fate::DropOversize, "9,019 bytes is oversize");
  check(over.length == 9018 && over.cells == 141 && over.record_words == 0, "9,019 fields");

  Frame jabber;
  jabber.bytes = build_frame(12000, 3);
  Prediction cut = predict(jabber);
  check(cut.fate == Fate::DropOversize && cut.length == 9018 && cut.cells == 141, "jabber closed at 9,018");
}

static void test_filler_form() {
  std::vector<uint64_t> normal = record_words(counting_bytes(9018), 2, 77, 9, false);
  std::vector<uint64_t> cut = record_words(counting_bytes(9018), 2, 77, 9, false, 70);
  check(cut.size() == 1130, "declared length kept");
  bool prefix = true, tail = true;
  for (size_t i = 0; i < 562; i++) prefix = prefix && cut[i] == normal[i];
  for (size_t i = 562; i < 1130; i++) tail = tail && cut[i] == 0xE7E7E7E7E7E7E7E7ull;
  check(prefix, "cells 0 to 69 unchanged");
  check(tail, "filler from payload byte 4,480 to the end, padding included");

  std::vector<uint64_t> short_cut = record_words(counting_bytes(65), 0, 0, 0, false, 1);
  check(short_cut[10] == 0xE7E7E7E7E7E7E7E7ull, "65-byte record cut at cell 1");
  check(short_cut[9] == 0x3F3E3D3C3B3A3938ull, "cell 0 intact");
}

static void test_fate_priority() {
  Frame frame;
  frame.bytes = build_frame(100, 1);
  check(predict(frame).fate == Fate::Record, "good");
  frame.bytes = build_frame(100, 1, false);
  check(predict(frame).fate == Fate::DropCrc, "CRC");
  frame.bytes = build_frame(63, 1, false);
  check(predict(frame).fate == Fate::DropRunt, "runt over CRC");
  frame.bytes = build_frame(63, 1, true);
  check(predict(frame).fate == Fate::DropRunt, "good-FCS runt");
  frame.bytes = build_frame(0, 1);
  check(predict(frame).fate == Fate::DropRunt && predict(frame).cells == 0, "empty frame");
  frame.bytes = build_frame(9500, 1, false);
  check(predict(frame).fate == Fate::DropOversize, "oversize over CRC");
  frame.rx_error = true;
  frame.rx_error_offset = 9017;
  check(predict(frame).fate == Fate::DropAbort, "abort over oversize");
  frame.rx_error_offset = 9018;
  check(predict(frame).fate == Fate::DropOversize, "RX_ER after the close is not seen");
  frame.bytes = build_frame(40, 1, false);
  frame.rx_error_offset = 5;
  check(predict(frame).fate == Fate::DropAbort, "abort over runt");
  frame.rx_error_offset = 40;
  check(predict(frame).fate == Fate::DropRunt, "RX_ER after the last byte");
  frame.rx_error = false;
  frame.rx_error_preamble = true;
  frame.bytes = build_frame(100, 1);
  check(predict(frame).fate == Fate::DropAbort, "RX_ER on a preamble byte or the SFD");
  frame.bytes = build_frame(9500, 1);
  check(predict(frame).fate == Fate::DropAbort && predict(frame).length == 9018,
        "RX_ER before the SFD of an oversize frame");
}

static void test_time() {
  check(stamp_to_ns(0x0000000A3B9AC9FFull) == 10999999999ull, "stamp to ns");
  check(ns_to_stamp(10999999999ull) == 0x0000000A3B9AC9FFull, "ns to stamp");
  check(ns_to_stamp(1000000000ull) == 0x100000000ull, "second boundary");
  check(!stamp_valid(0x3B9ACA00ull) && stamp_valid(0x3B9AC9FFull), "nanosecond range");
}

// CHECKER
static void test_clean_run() {
  std::vector<Frame> frames = traffic(200);
  frames.push_back(make(3, 100, 1, frames.back().last_byte_ns + 50000, false));
  frames.push_back(make(4, 40, 2, frames.back().sfd_ns + 10));
  Checker checker(config());
  for (const Frame& frame : frames) checker.add_frame(frame);
  uint64_t latency = 0;
  Stream stream = clean_stream(frames, &latency);
  stream.idle(10);
  stream.feed(checker);
  reconcile_clean(checker, frames);
  checker.check_free_count(2048);
  checker.check_uncorrectable(0);
  checker.finish();
  check(checker.passed(), listing(checker));
  check(checker.records().size() == 200, "200 records");
  check(checker.max_latency_ns() == latency && latency > 2000,
        "latency " + std::to_string(checker.max_latency_ns()) + ", sent with " +
            std::to_string(latency));
  check(checker.closing_line().find("PASS") != std::string::npos, checker.closing_line());
}

static void test_not_finished() {
  Checker checker(config());
  check(!checker.passed(), "passed before finish");
  check(checker.closing_line().find("FAIL") != std::string::npos, checker.closing_line());
}

static void test_order_swap() {
  std::vector<Frame> frames = {make(0, 64, 1, 1000), make(1, 64, 2, 1100)};
  Checker checker(config());
  for (const Frame& frame : frames) checker.add_frame(frame);
  Stream stream;
  stream.record(frames[1]);
  stream.record(frames[0]);
  stream.feed(checker);
  reconcile_clean(checker, frames);
  checker.finish();
  check(has_kind(checker, "order"), "swap reported: " + listing(checker));
}

static void test_order_tie_by_port() {
  std::vector<Frame> frames = {make(2, 64, 1, 1000), make(5, 64, 2, 1000)};
  Checker checker(config());
  for (const Frame& frame : frames) checker.add_frame(frame);
  Stream wrong;
  wrong.record(frames[1]);
  wrong.record(frames[0]);
  wrong.feed(checker);
  reconcile_clean(checker, frames);
  checker.finish();
  check(has_kind(checker, "order"), "equal stamps must go to the lower port first");

  Checker right_checker(config());
  for (const Frame& frame : frames) right_checker.add_frame(frame);
  Stream right;
  right.record(frames[0]);
  right.record(frames[1]);
  right.feed(right_checker);
  reconcile_clean(right_checker, frames);
  right_checker.finish();
  check(right_checker.passed(), listing(right_checker));
}

static void test_release_too_early() {
  // Port 1's frame started 3 us before port 0's but arrives after it, stamped late.
  std::vector<Frame> frames = {make(1, 64, 2, 1000), make(0, 64, 1, 4000)};
  Checker checker(config());
  checker.add_frame(frames[0]);
  checker.add_frame(frames[1]);
  Stream stream;
  stream.record(frames[1]);
  stream.record(frames[0], 3500);
  stream.feed(checker);
  reconcile_clean(checker, frames);
  checker.finish();
  bool found = false;
  for (const Mismatch& mismatch : checker.mismatches())
    if (mismatch.kind == "order" && mismatch.text.find("already released") != std::string::npos)
      found = true;
  check(found, "early release reported: " + listing(checker));
}

static void test_sequence() {
  std::vector<Frame> frames = {make(0, 64, 1, 1000), make(0, 64, 2, 2000), make(0, 64, 3, 3000)};
  Checker checker(config());
  for (const Frame& frame : frames) checker.add_frame(frame);
  Stream stream;
  stream.record(frames[0]);
  stream.sequence++;
  stream.record(frames[1]);
  stream.record(frames[2]);
  stream.feed(checker);
  reconcile_clean(checker, frames);
  checker.finish();
  check(count_kind(checker, "sequence") == 1, "one sequence error: " + listing(checker));
}

static void test_bytes_and_stamp() {
  std::vector<Frame> frames = {make(0, 200, 1, 1000), make(0, 200, 2, 5000), make(1, 300, 3, 9000)};
  Checker checker(config());
  for (const Frame& frame : frames) checker.add_frame(frame);
  Stream stream;
  stream.record(frames[0]);
  size_t flipped = stream.words.size() + 5;
  stream.record(frames[1]);
  stream.words[flipped] ^= 0x0000010000000000ull;
  stream.record(frames[2], 41);
  stream.feed(checker);
  reconcile_clean(checker, frames);
  checker.finish();
  check(count_kind(checker, "bytes") == 1, "one byte error: " + listing(checker));
  check(count_kind(checker, "stamp") == 1, "one stamp error: " + listing(checker));
  check(count_kind(checker, "accounting") == 0, "corrupt record still accounted for");
}

static void test_framing() {
  Checker checker(config());
  Frame frame = make(0, 64, 1, 1000);
  checker.add_frame(frame);
  checker.link_word(kIdleWord, 10);
  checker.link_word(0x0123456789ABCDEFull, 11);
  checker.link_word(0x0123456789ABCDEFull, 12);
  std::vector<uint64_t> words = record_words(frame.bytes, 0, ns_to_stamp(1000), 0, false);
  for (size_t i = 0; i < 5; i++) checker.link_word(words[i], 20 + i);
  checker.reconcile(0, counters(1, 64));
  checker.finish();
  check(count_kind(checker, "framing") == 2, "garbage once and incomplete record: " + listing(checker));
}

static void test_header_fields() {
  Frame frame = make(0, 64, 1, 1000);
  Checker checker(config());
  checker.add_frame(frame);
  std::vector<uint64_t> words = record_words(frame.bytes, 0, ns_to_stamp(1000), 0, false);
  words[0] |= 1ull << 20;
  for (uint64_t word : words) checker.link_word(word, 5000);
  checker.reconcile(0, counters(1, 64));
  checker.finish();
  check(has_kind(checker, "header"), "reserved bit reported: " + listing(checker));
}

static void test_header_lengths() {
  Frame frame = make(1, 64, 1, 1000);
  Checker checker(config());
  checker.add_frame(frame);
  std::vector<uint64_t> words = record_words(frame.bytes, 1, ns_to_stamp(1000), 0, true);
  words[0] = (words[0] & ~(0x7FFull << 21)) | (11ull << 21);
  words.push_back(0);
  for (uint64_t word : words) checker.link_word(word, 5000);
  std::vector<uint64_t> tiny = record_words(counting_bytes(40), 1, ns_to_stamp(1500), 1, false);
  for (uint64_t word : tiny) checker.link_word(word, 6000);
  std::vector<uint64_t> odd = record_words(counting_bytes(64), 1, 0x3B9ACA00ull, 2, false);
  for (uint64_t word : odd) checker.link_word(word, 7000);
  checker.reconcile(1, counters(1, 64));
  checker.finish();
  size_t header_errors = 0, record_words_error = 0, length_error = 0, flag_error = 0;
  for (const Mismatch& mismatch : checker.mismatches()) {
    if (mismatch.kind != "header") continue;
    header_errors++;
    if (mismatch.text.find("record words 11") != std::string::npos) record_words_error++;
    if (mismatch.text.find("outside 64") != std::string::npos) length_error++;
    if (mismatch.text.find("bit set") != std::string::npos) flag_error++;
  }
  check(record_words_error == 1, "record words field: " + listing(checker));
  check(length_error == 1, "40-byte record: " + listing(checker));
  check(flag_error == 1, "previous-record-error bit with no cut: " + listing(checker));
  check(has_kind(checker, "stamp"), "nanoseconds field of 1,000,000,000: " + listing(checker));
  check(count_kind(checker, "bytes") == 3, "extra word and two records matching no frame: " + listing(checker));
}

static void test_usage_errors() {
  Checker checker(config());
  Frame wrong_port = make(0, 64, 1, 1000);
  wrong_port.port = 8;
  check(checker.add_frame(wrong_port) == kNoFrame, "port 8 refused");
  checker.add_frame(make(2, 64, 1, 5000));
  checker.add_frame(make(2, 64, 2, 4000));
  Frame backwards = make(3, 64, 3, 5000);
  backwards.last_byte_ns = 4000;
  checker.add_frame(backwards);
  checker.clock_start(3, 100);
  checker.cell_reset(200, 100);
  check(count_kind(checker, "stimulus") == 5, "stimulus errors: " + listing(checker));

  Checker twice(config());
  twice.finish();
  twice.finish();
  check(has_kind(twice, "usage") && !twice.passed(), "finish twice");

  Checker early(config());
  Frame frame = make(0, 64, 1, 10000);
  early.add_frame(frame);
  for (uint64_t word : record_words(frame.bytes, 0, ns_to_stamp(10000), 0, false))
    early.link_word(word, 9000);
  early.reconcile(0, counters(1, 64));
  early.check_uncorrectable(1);
  early.add_frame(make(0, 64, 2, 20000));
  early.finish();
  check(has_kind(early, "latency"), "record before its frame ended: " + listing(early));
  check(has_kind(early, "cells"), "LT_UNCORRECTABLE with no padded record: " + listing(early));
  bool late_frame = false;
  for (const Mismatch& mismatch : early.mismatches())
    late_frame = late_frame || mismatch.text.find("after the last counter read") != std::string::npos;
  check(late_frame, "frame added after the counters were read: " + listing(early));
}

static void test_latency() {
  // Jumbo on port 0 started first, short frame on port 1 inside it.
  Frame jumbo = make(0, 9000, 1, 0);
  Frame small = make(1, 64, 2, 1000);
  check(jumbo.last_byte_ns == 72000, "jumbo last byte");
  auto run_at = [&](uint64_t small_arrival, bool stall, bool unchecked) {
    Checker checker(config());
    checker.add_frame(jumbo);
    checker.add_frame(small);
    if (stall) checker.credit_stall(100000, 110000);
    if (unchecked) checker.latency_unchecked(150000, 150001);
    Stream stream;
    stream.time_ns = 80000;
    stream.record(jumbo);
    stream.time_ns = small_arrival;
    stream.record(small);
    stream.feed(checker);
    checker.reconcile(0, counters(1, 9000));
    checker.reconcile(1, counters(1, 64));
    checker.finish();
    return checker.records().size() == 2 ? checker.records()[1].latency_ns : UINT64_MAX;
  };

  {
    Checker checker(config());
    checker.add_frame(jumbo);
    checker.add_frame(small);
    Stream stream;
    stream.time_ns = 80000;
    stream.record(jumbo);
    stream.time_ns = 172000;
    stream.record(small);
    stream.feed(checker);
    checker.reconcile(0, counters(1, 9000));
    checker.reconcile(1, counters(1, 64));
    checker.finish();
    check(checker.passed(), "exactly 100 us after the jumbo's last byte: " + listing(checker));
    check(checker.records()[1].latency_ns == 100000, "measured from the earlier start's last byte");
  }
  {
    Checker checker(config());
    checker.add_frame(jumbo);
    checker.add_frame(small);
    Stream stream;
    stream.time_ns = 80000;
    stream.record(jumbo);
    stream.time_ns = 172001;
    stream.record(small);
    stream.feed(checker);
    checker.reconcile(0, counters(1, 9000));
    checker.reconcile(1, counters(1, 64));
    checker.finish();
    check(count_kind(checker, "latency") == 1, "1 ns over: " + listing(checker));
  }
  check(run_at(181000, true, false) == 99000, "stall subtracted");
  {
    Checker checker(config());
    checker.add_frame(jumbo);
    checker.add_frame(small);
    checker.latency_unchecked(150000, 150001);
    Stream stream;
    stream.time_ns = 80000;
    stream.record(jumbo);
    stream.time_ns = 300000;
    stream.record(small);
    stream.feed(checker);
    checker.reconcile(0, counters(1, 9000));
    checker.reconcile(1, counters(1, 64));
    checker.finish();
    check(checker.passed() && checker.latency_unjudged() == 1, "unchecked interval: " + listing(checker));
  }
}

static void test_latency_lost_clock_and_jabber() {
  // A jabber holds the merge only up to its 9,019th byte; a cut frame only up to the stop.
  Frame jabber = make(0, 18000, 1, 0);
  Frame cut = make(2, 1500, 3, 500);
  Frame small = make(1, 64, 2, 1000);
  Checker checker(config());
  checker.add_frame(jabber);
  checker.add_frame(cut);
  checker.add_frame(small);
  checker.clock_stop(2, 5000);
  Stream stream;
  stream.time_ns = 72144 + 100000 - 10;
  stream.record(small);
  stream.feed(checker);
  PortCounters port0;
  port0[Counter::DropOversize] = 1;
  PortCounters port2;
  port2[Counter::DropLostClock] = 1;
  checker.reconcile(0, port0);
  checker.reconcile(1, counters(1, 64));
  checker.reconcile(2, port2);
  checker.finish();
  check(checker.passed(), listing(checker));
  check(checker.frames()[1].prediction.fate == Fate::DropLostClock, "cut frame predicted lost");
  check(checker.records()[0].latency_ns == 99982, "reference at byte 9,019 of the jabber, got " +
                                                      std::to_string(checker.records()[0].latency_ns));
}

static void test_latency_stamp_order() {
  // Port 0 starts 20 ns before port 1 but is stamped after it, so it does not hold port 1.
  Frame long_frame = make(0, 1500, 1, 1000);
  Frame small = make(1, 64, 2, 1020);
  Checker checker(config());
  checker.add_frame(long_frame);
  checker.add_frame(small);
  Stream stream;
  stream.time_ns = 3000;
  stream.record(small, -10);
  stream.record(long_frame, 30);
  stream.feed(checker);
  checker.reconcile(0, counters(1, 1500));
  checker.reconcile(1, counters(1, 64));
  checker.finish();
  check(checker.passed(), listing(checker));
  check(checker.records()[0].latency_ns == 3000 - 1532, "own last byte only");

  auto dropped_before = [&](uint64_t sfd) {
    Frame bad = make(0, 1500, 1, sfd, false);
    Checker* result = new Checker(config());
    result->add_frame(bad);
    result->add_frame(small);
    Stream one;
    one.time_ns = 3000;
    one.record(small, -10);
    one.feed(*result);
    PortCounters crc;
    crc[Counter::DropCrc] = 1;
    result->reconcile(0, crc);
    result->reconcile(1, counters(1, 64));
    result->finish();
    return result;
  };
  Checker* near = dropped_before(1000);
  check(near->passed(), "dropped frame within the stamp band: " + listing(*near));
  delete near;
  Checker* far = dropped_before(900);
  check(count_kind(*far, "latency") == 1, "released while an earlier bad frame was still arriving: " +
                                              listing(*far));
  delete far;
}

static void test_accounting() {
  std::vector<Frame> frames = {
      make(0, 100, 1, 1000),          make(0, 100, 2, 3000, false), make(0, 40, 3, 5000),
      make(0, 9500, 4, 7000),         make(0, 200, 5, 90000),       make(0, 300, 6, 95000),
      make(0, 120, 7, 99000)};
  frames[4].rx_error = true;
  frames[4].rx_error_offset = 20;

  // A flush after the last frame explains the good frames that left no record.
  auto run_with = [&](bool deliver_last, const PortCounters& given, bool flush = true) {
    Checker* checker = new Checker(config());
    for (const Frame& frame : frames) checker->add_frame(frame);
    Stream stream;
    stream.record(frames[0]);
    if (deliver_last) stream.record(frames[6]);
    stream.feed(*checker);
    if (flush) checker->buffer_flush(101000);
    checker->reconcile(0, given);
    checker->finish();
    return checker;
  };

  // Both good frames were queued when the flush came, so they are in FRAMES_QUEUED as well.
  PortCounters good = counters(3, 100 + 300 + 120);
  good[Counter::DropCrc] = 1;
  good[Counter::DropRunt] = 1;
  good[Counter::DropOversize] = 1;
  good[Counter::DropAbort] = 1;
  good[Counter::DropFlush] = 2;
  Checker* checker = run_with(false, good);
  check(checker->passed(), "missing 300- and 120-byte frames counted by the flush: " +
                               listing(*checker));
  delete checker;

  PortCounters no_cause = good;
  no_cause[Counter::FramesQueued] = 1;
  no_cause[Counter::BytesQueued] = 100;
  no_cause[Counter::DropFlush] = 0;
  no_cause[Counter::DropNoCell] = 1;
  no_cause[Counter::DropNoDescriptor] = 1;
  checker = run_with(false, no_cause, false);
  check(count_kind(*checker, "accounting") == 3,
        "dynamic drops with no full buffer, queue or flush: " + listing(*checker));
  delete checker;

  PortCounters short_count = good;
  short_count[Counter::DropFlush] = 1;
  checker = run_with(false, short_count);
  check(count_kind(*checker, "accounting") == 1, "one frame unaccounted: " + listing(*checker));
  delete checker;

  PortCounters wrong_cause = good;
  wrong_cause[Counter::DropCrc] = 0;
  wrong_cause[Counter::DropRunt] = 2;
  checker = run_with(false, wrong_cause);
  check(has_kind(*checker, "accounting"), "CRC counted as runt: " + listing(*checker));
  delete checker;

  PortCounters diverted = good;
  diverted[Counter::DropCrc] = 0;
  diverted[Counter::DropOverflow] = 1;
  checker = run_with(false, diverted);
  check(count_kind(*checker, "accounting") == 2,
        "bad frame skipped for overflow while no writer waited: " + listing(*checker));
  delete checker;

  PortCounters extra_queued = good;
  extra_queued[Counter::FramesQueued] = 4;
  checker = run_with(false, extra_queued);
  check(has_kind(*checker, "accounting"), "queued frame never seen: " + listing(*checker));
  delete checker;

  // the flush may have counted the 420 bytes of both queued frames
  PortCounters bytes_off = good;
  bytes_off[Counter::BytesQueued] = 100 + 421 + 1;
  checker = run_with(false, bytes_off);
  check(count_kind(*checker, "accounting") == 1, "BYTES_QUEUED: " + listing(*checker));
  delete checker;

  // Counters are compared in all 64 bits
  PortCounters bytes_high = good;
  bytes_high[Counter::BytesQueued] += 1ull << 32;
  checker = run_with(false, bytes_high);
  check(count_kind(*checker, "accounting") == 1, "BYTES_QUEUED 2^32 high: " + listing(*checker));
  delete checker;

  PortCounters crc_high = good;
  crc_high[Counter::DropCrc] += 1ull << 32;
  checker = run_with(false, crc_high);
  check(has_kind(*checker, "accounting"), "DROP_CRC 2^32 high: " + listing(*checker));
  delete checker;

  PortCounters late = counters(2, 220);
  late[Counter::DropCrc] = 1;
  late[Counter::DropRunt] = 1;
  late[Counter::DropOversize] = 1;
  late[Counter::DropAbort] = 1;
  late[Counter::DropFlush] = 1;
  checker = run_with(true, late);
  check(checker->passed(), "frame missing before the last: " + listing(*checker));
  check(checker->frames()[4].prediction.fate == Fate::DropAbort, "abort");
  check(checker->frames()[5].missing && !checker->frames()[6].missing, "skipped frame marked");
  delete checker;

  Checker silent(config());
  silent.add_frame(frames[0]);
  silent.finish();
  check(has_kind(silent, "accounting"), "counters never given is a failure");
}

// Port 0: A leaves, B is queued and C is in the writer when the flush comes, D leaves after it.
static void test_flush_accounting() {
  std::vector<Frame> frames = {make(0, 100, 1, 1000), make(0, 200, 2, 3000), make(0, 300, 3, 6000),
                               make(0, 150, 4, 50000)};
  auto run_with = [&](bool flush, const PortCounters& given) {
    Checker* checker = new Checker(config());
    for (const Frame& frame : frames) checker->add_frame(frame);
    if (flush) checker->buffer_flush();
    Stream stream;
    stream.record(frames[0]);
    stream.record(frames[3]);
    stream.feed(*checker);
    checker->reconcile(0, given);
    checker->finish();
    return checker;
  };

  PortCounters good = counters(3, 100 + 200 + 150);
  good[Counter::DropFlush] = 2;
  Checker* checker = run_with(true, good);
  check(checker->passed(), "queued and in-progress frames counted by the flush: " +
                               listing(*checker));
  delete checker;

  PortCounters short_count = good;
  short_count[Counter::DropFlush] = 1;
  checker = run_with(true, short_count);
  check(has_kind(*checker, "accounting"), "frame in the writer not counted: " + listing(*checker));
  delete checker;

  PortCounters over_count = good;
  over_count[Counter::DropFlush] = 3;
  checker = run_with(true, over_count);
  check(has_kind(*checker, "accounting"), "one frame counted twice: " + listing(*checker));
  delete checker;

  checker = run_with(false, good);
  check(has_kind(*checker, "accounting"), "DROP_FLUSH without a flush: " + listing(*checker));
  delete checker;

  check(std::string(counter_name(Counter::DropFlush)) == "DROP_FLUSH", "counter name");
}

static void test_lost_clock() {
  Frame before = make(4, 200, 1, 1000);
  Frame cut = make(4, 1500, 2, 3000);
  Frame during = make(4, 64, 3, 20000);
  Frame after = make(4, 64, 4, 40000);
  auto run_with = [&](uint32_t lost, bool deliver_before) {
    Checker* checker = new Checker(config());
    checker->add_frame(before);
    checker->add_frame(cut);
    checker->clock_stop(4, 3500);
    checker->clock_start(4, 15000, 16000);
    checker->add_frame(during);
    checker->add_frame(after);
    Stream stream;
    if (deliver_before) stream.record(before);
    stream.record(after);
    stream.feed(*checker);
    PortCounters given = counters(deliver_before ? 2 : 1, deliver_before ? 264 : 64);
    given[Counter::DropLostClock] = lost;
    checker->reconcile(4, given);
    checker->finish();
    return checker;
  };
  Checker* checker = run_with(1, true);
  check(checker->passed(), "cut frame counted, recovery frame unseen: " + listing(*checker));
  check(checker->frames()[1].prediction.fate == Fate::DropLostClock, "predicted");
  check(checker->frames()[2].uncertain, "recovery window");
  delete checker;

  checker = run_with(0, true);
  check(has_kind(*checker, "accounting"), "cut frame not counted: " + listing(*checker));
  delete checker;

  checker = run_with(2, false);
  check(checker->passed(), "frame left in the crossing FIFO: " + listing(*checker));
  delete checker;

  checker = run_with(3, true);
  check(has_kind(*checker, "accounting"), "one lost-clock drop too many: " + listing(*checker));
  delete checker;
}

static void test_cut_record() {
  std::vector<Frame> frames = {make(0, 300, 1, 1000), make(1, 64, 2, 2000), make(2, 64, 3, 3000)};
  auto stream_with = [&](bool flag_next) {
    Stream stream;
    stream.record(frames[0], 0, 3);
    if (!flag_next) stream.previous_error = false;
    stream.record(frames[1]);
    stream.record(frames[2]);
    return stream;
  };
  auto reconcile_all = [&](Checker& checker) {
    checker.reconcile(0, counters(1, 300));
    checker.reconcile(1, counters(1, 64));
    checker.reconcile(2, counters(1, 64));
  };

  Checker checker(config());
  for (const Frame& frame : frames) checker.add_frame(frame);
  checker.expect_cut_records(1);
  stream_with(true).feed(checker);
  reconcile_all(checker);
  check(checker.expected_free_count() == 2046, "cells 3 and 4 unreachable");
  checker.check_free_count(2046);
  checker.check_uncorrectable(1);
  checker.finish();
  check(checker.passed(), listing(checker));
  check(checker.records()[0].cut_cell == 3, "cut at cell 3");

  Checker unexpected(config());
  for (const Frame& frame : frames) unexpected.add_frame(frame);
  stream_with(true).feed(unexpected);
  reconcile_all(unexpected);
  unexpected.finish();
  check(count_kind(unexpected, "bytes") == 1, "filler without injection: " + listing(unexpected));

  Checker unflagged(config());
  for (const Frame& frame : frames) unflagged.add_frame(frame);
  unflagged.expect_cut_records(1);
  stream_with(false).feed(unflagged);
  reconcile_all(unflagged);
  unflagged.check_free_count(2048);
  unflagged.finish();
  check(count_kind(unflagged, "header") == 1, "next record lacks the flag: " + listing(unflagged));
  check(count_kind(unflagged, "cells") == 1, "free count short: " + listing(unflagged));

  Checker flushed(config());
  for (const Frame& frame : frames) flushed.add_frame(frame);
  flushed.expect_cut_records(1);
  stream_with(true).feed(flushed);
  flushed.buffer_flush(20000);
  check(flushed.expected_free_count() == 2048, "flush restores the free count");
}

static void test_link_fill_and_restart() {
  std::vector<Frame> frames = {make(0, 500, 1, 1000), make(1, 64, 2, 2000), make(2, 64, 3, 3000),
                               make(3, 64, 4, 4000), make(0, 64, 5, 9000)};
  Stream stream;
  stream.record(frames[0]);
  for (size_t i = 20; i < 2 + 63; i++) stream.words[i] = kFillerWord;
  stream.record(frames[1]);
  std::vector<uint64_t> partial =
      record_words(frames[2].bytes, 2, ns_to_stamp(3000), stream.sequence++, false);
  size_t restart_at = stream.words.size() + 4;
  for (size_t i = 0; i < 4; i++) stream.push(partial[i]);
  stream.sequence++;   // port 3's record lost in the output FIFO
  stream.idle(64);
  stream.record(frames[4]);

  Checker checker(config());
  for (const Frame& frame : frames) checker.add_frame(frame);
  checker.allow_link_fill(true);
  for (size_t i = 0; i < stream.words.size(); i++) {
    if (i == restart_at) checker.link_restart(stream.times[i]);
    checker.link_word(stream.words[i], stream.times[i]);
  }
  checker.reconcile(0, counters(2, 564));
  checker.reconcile(1, counters(1, 64));
  checker.reconcile(2, counters(1, 64));
  checker.reconcile(3, counters(1, 64));
  checker.finish();
  check(checker.passed(), listing(checker));
  check(checker.records().size() == 4 && checker.records()[0].link_filled &&
            checker.records()[2].link_filled,
        "filled and partial records");

  Checker strict(config());
  for (const Frame& frame : frames) strict.add_frame(frame);
  for (size_t i = 0; i < stream.words.size(); i++) {
    if (i == restart_at) strict.link_restart(stream.times[i]);
    strict.link_word(stream.words[i], stream.times[i]);
  }
  strict.reconcile(0, counters(2, 564));
  strict.reconcile(1, counters(1, 64));
  strict.reconcile(2, counters(1, 64));
  strict.reconcile(3, counters(0, 0));
  strict.finish();
  check(count_kind(strict, "bytes") == 1, "fill not allowed: " + listing(strict));
  check(has_kind(strict, "accounting"), "port 3 frame neither queued nor dropped: " + listing(strict));
  Checker late(config());
  for (const Frame& frame : frames) late.add_frame(frame);
  late.add_frame(make(5, 64, 6, 50000));
  late.allow_link_fill(true);
  for (size_t i = 0; i < stream.words.size(); i++) {
    if (i == restart_at) late.link_restart(stream.times[i]);
    late.link_word(stream.words[i], stream.times[i]);
  }
  late.reconcile(0, counters(2, 564));
  late.reconcile(1, counters(1, 64));
  late.reconcile(2, counters(1, 64));
  late.reconcile(3, counters(1, 64));
  late.reconcile(5, counters(1, 64));
  late.finish();
  check(count_kind(late, "accounting") >= 1, "frame started after the restart cannot be lost there: " +
                                                 listing(late));
  bool gap = false;
  for (const Mismatch& mismatch : strict.mismatches())
    gap = gap || mismatch.text.find("sequence numbers skip 1 records") != std::string::npos;
  check(gap, "sequence gap against the counters: " + listing(strict));
}

static void test_cell_reset() {
  // Port 4's frame left before the reset; port 3's started during initialization and waited.
  // Ports 5 and 6 are cut mid-frame; port 6's jumbo would end after the next records arrive.
  std::vector<Frame> frames = {make(0, 64, 1, 1000), make(1, 64, 2, 2000), make(0, 64, 3, 50000),
                               make(2, 64, 4, 51000), make(4, 64, 5, 1600), make(3, 64, 6, 20000),
                               make(5, 1500, 7, 2000), make(6, 9000, 8, 2200)};
  Checker checker(config());
  for (const Frame& frame : frames) checker.add_frame(frame);
  Stream stream;
  stream.time_ns = 2300;
  stream.record(frames[0]);
  stream.record(frames[4]);
  stream.feed(checker);
  checker.cell_reset(2500, 30000);
  Stream after;
  after.time_ns = 40000;
  after.record(frames[5]);
  after.record(frames[2]);
  after.record(frames[3]);
  after.feed(checker);
  checker.reconcile(0, counters(1, 64));
  checker.reconcile(1, counters(0, 0));
  checker.reconcile(2, counters(1, 64));
  checker.reconcile(3, counters(1, 64));
  checker.reconcile(4, counters(0, 0));
  PortCounters cut;
  cut[Counter::DropLostClock] = 1;
  checker.reconcile(5, cut);
  checker.reconcile(6, counters(0, 0));
  checker.finish();
  check(checker.passed(), listing(checker));
  check(checker.records()[2].latency_ns < 20000, "the cut jumbo does not hold later records");

  Checker bad(config());
  for (const Frame& frame : frames) bad.add_frame(frame);
  stream.feed(bad);
  bad.cell_reset(2500, 30000);
  Stream continued;
  continued.time_ns = 60000;
  continued.sequence = 3;
  continued.record(frames[5]);
  continued.record(frames[2]);
  continued.record(frames[3]);
  continued.feed(bad);
  bad.reconcile(0, counters(1, 64));
  bad.reconcile(1, counters(0, 0));
  bad.reconcile(2, counters(1, 64));
  bad.reconcile(3, counters(1, 64));
  bad.reconcile(4, counters(0, 0));
  bad.reconcile(5, counters(0, 0));
  bad.reconcile(6, counters(0, 0));
  bad.finish();
  check(count_kind(bad, "sequence") == 1 && bad.mismatches().size() == 1,
        "sequence must restart at 0: " + listing(bad));

  Checker stale(config());
  for (const Frame& frame : frames) stale.add_frame(frame);
  stream.feed(stale);
  stale.cell_reset(2500, 30000);
  after.feed(stale);
  stale.reconcile(0, counters(1, 64));
  stale.reconcile(1, counters(0, 0));
  stale.reconcile(2, counters(1, 64));
  stale.reconcile(3, counters(1, 64));
  stale.reconcile(4, counters(1, 64));
  stale.reconcile(5, counters(0, 0));
  stale.reconcile(6, counters(0, 0));
  stale.finish();
  bool port_four_only = !stale.mismatches().empty();
  for (const Mismatch& mismatch : stale.mismatches())
    port_four_only = port_four_only && mismatch.kind == "accounting" &&
                     mismatch.text.compare(0, 7, "port 4:") == 0;
  check(port_four_only, "frame sent before the reset counted after it: " + listing(stale));
}

static void test_dropped_frame_recorded() {
  std::vector<Frame> frames = {make(0, 100, 1, 1000, false)};
  Checker checker(config());
  checker.add_frame(frames[0]);
  Stream stream;
  stream.record(frames[0]);
  stream.feed(checker);
  checker.finish();
  check(has_kind(checker, "drop"), "CRC frame left as a record: " + listing(checker));
}

static void test_overtaken_same_port() {
  std::vector<Frame> frames = {make(0, 64, 1, 1000), make(0, 64, 2, 2000)};
  Checker checker(config());
  for (const Frame& frame : frames) checker.add_frame(frame);
  Stream stream;
  stream.record(frames[1]);
  stream.record(frames[0]);
  stream.feed(checker);
  checker.reconcile(0, counters(2, 128));
  checker.finish();
  check(has_kind(checker, "order"), listing(checker));
  check(count_kind(checker, "accounting") == 0, "both frames accounted for");
}

static void test_uncertain_window() {
  std::vector<Frame> frames = {make(5, 64, 1, 1000), make(5, 64, 2, 5000), make(5, 64, 3, 9000)};
  Checker checker(config());
  for (const Frame& frame : frames) checker.add_frame(frame);
  checker.uncertain(5, 4000, 6000);
  Stream stream;
  stream.record(frames[0]);
  stream.record(frames[2]);
  stream.feed(checker);
  checker.reconcile(5, counters(2, 128));
  checker.finish();
  check(checker.passed(), listing(checker));

  // Each counter may hold the uncertain frame, but not two of them at once.
  Checker twice(config());
  for (const Frame& frame : frames) twice.add_frame(frame);
  twice.uncertain(5, 4000, 6000);
  stream.feed(twice);
  PortCounters both = counters(2, 128);
  both[Counter::DropOverflow] = 1;
  both[Counter::DropLostClock] = 1;
  twice.reconcile(5, both);
  twice.finish();
  check(count_kind(twice, "accounting") == 1, "uncertain frame counted twice: " + listing(twice));
}

// HISTOGRAMS
// Bins typed in from the layout tables of the specification.
static void test_length_bins() {
  static const unsigned kAnswers[][2] = {
      {64, 0},     {65, 1},     {72, 1},     {73, 2},     {127, 8},    {128, 9},   {143, 9},
      {144, 10},   {255, 16},   {256, 17},   {511, 32},   {512, 33},   {1023, 64}, {1024, 65},
      {1039, 65},  {1040, 66},  {1518, 95},  {1519, 96},  {1582, 96},  {1583, 97}, {9000, 212},
      {9018, 213}};
  for (const auto& answer : kAnswers)
    check(length_bin(answer[0]) == answer[1],
          std::to_string(answer[0]) + " bytes in bin " + std::to_string(length_bin(answer[0])) +
              ", expected " + std::to_string(answer[1]));
}

static void test_interval_bins() {
  static const int64_t kAnswers[][2] = {
      {0, 0},          {511, 0},          {512, 1},          {575, 1},        {576, 2},
      {640, 3},        {664, 3},          {672, 3},          {680, 3},        {703, 3},
      {704, 4},        {1023, 8},         {1024, 9},         {1151, 9},       {1152, 10},
      {1073741823, 168}, {1073741824, 169}, {3000000000, 169}};
  for (const auto& answer : kAnswers)
    check(interval_bin(answer[0]) == unsigned(answer[1]),
          std::to_string(answer[0]) + " ns in bin " + std::to_string(interval_bin(answer[0])) +
              ", expected " + std::to_string(answer[1]));
  // A second boundary between two stamps: a plain 64-bit difference would give about 3.29 s.
  uint64_t before = uint64_t(5) << 32 | 999999700u;
  uint64_t after = uint64_t(6) << 32 | 372u;
  check(stamp_interval_ns(before, after) == 672,
        "across a second: " + std::to_string(stamp_interval_ns(before, after)) + " ns");
  check(interval_bin(stamp_interval_ns(before, after)) == 3, "across a second: bin 3");
  check(stamp_interval_ns(uint64_t(1) << 32, uint64_t(4) << 32) == 3000000000ll, "three seconds");
}

namespace {

// Frames of one or more ports with the writer events the design would show, for a run with no
// record on the link: the writer takes a frame's start word 300 ns after its SFD and its end word
// 300 ns after its last byte, one cell cycle every 11 ns.
struct WriterRun {
  Checker checker;
  std::vector<Frame> frames;
  uint64_t counted[kPorts] = {};

  explicit WriterRun(const CheckerConfig& base) : checker(with_probe(base)) {}

  static CheckerConfig with_probe(CheckerConfig base) {
    base.writer_probe = true;
    base.require_counters = false;
    return base;
  }
  static uint64_t cycle(uint64_t ns) { return ns / 11; }

  // `counts` false leaves the frame out of the counter events, as the design would for a cut.
  void frame(const Frame& frame, bool counts = true, bool end = true, int64_t stamp_error = 0) {
    frames.push_back(frame);
    checker.writer_start(frame.port, ns_to_stamp(uint64_t(int64_t(frame.sfd_ns) + stamp_error)),
                         cycle(frame.sfd_ns + 300));
    checker.add_frame(frame);
    Prediction prediction = predict(frame);
    if (!end) return;
    uint64_t status = prediction.fate == Fate::Record ? 0 : 1;
    checker.writer_end(frame.port, status << 16 | prediction.length, cycle(frame.last_byte_ns + 300));
    if (counts && prediction.fate == Fate::Record) counted[frame.port]++;
  }
  int control(unsigned bits, uint64_t ns, uint64_t load = 0) {
    return checker.histogram_control(bits, load, counted, cycle(ns));
  }
};

// The bins a freeze should hold, worked out by hand from the frames given.
HistogramCopy copy_of(const std::vector<std::pair<unsigned, unsigned>>& bins) {
  HistogramCopy copy;
  for (const auto& entry : bins) copy.bins[entry.first][entry.second]++;
  return copy;
}

}  // namespace

static void test_histogram_freeze() {
  WriterRun run(config());
  // port 2: 64, 200 and 1518 bytes, 672, 1,000 and 3,000 ns apart in start
  run.frame(make(2, 64, 1, 10000));
  run.frame(make(2, 200, 2, 10672));
  run.frame(make(2, 1518, 3, 11672));
  run.frame(make(2, 100, 4, 14672, false));    // CRC error: not counted, no interval
  run.frame(make(2, 64, 5, 40000));
  int freeze = run.control(1, 60000);
  // length bins 0, 13, 95 and 0; intervals 672 (bin 3), 1,000 (bin 8) and 28,328 ns
  unsigned late = interval_bin(40000 - 11672);
  HistogramCopy copy = copy_of({{4, 0}, {4, 13}, {4, 95}, {4, 0}, {5, 3}, {5, 8}, {5, late}});
  HistogramJudgement judgement = run.checker.check_histograms(freeze, copy, run.cycle(61000), run.cycle(62000));
  check(judgement.equal == 16 && judgement.differ == 0 && judgement.undecided == 0,
        std::to_string(judgement.equal) + " equal, " + std::to_string(judgement.differ) + " differ");
  check(judgement.frozen_flags_equal && judgement.live_flags_equal && judgement.live_flags_decided, "flags");
  check(late == 1 + 8 * 5 + ((28328 >> 11) & 7), "bin of 28,328 ns");
  run.checker.finish();
  check(run.checker.passed(), listing(run.checker));

  // the same copy with one count off
  WriterRun again(config());
  for (const Frame& frame : run.frames) again.frame(frame);
  freeze = again.control(1, 60000);
  copy.bins[5][3]++;
  judgement = again.checker.check_histograms(freeze, copy, again.cycle(61000), again.cycle(62000));
  check(judgement.differ == 1 && has_kind(again.checker, "histogram"), listing(again.checker));
}

static void test_histogram_boundary_and_clear() {
  WriterRun run(config());
  run.frame(make(0, 64, 1, 10000));
  run.frame(make(0, 64, 2, 10672));
  int first = run.control(5, 12000);           // freeze and clear
  run.frame(make(0, 128, 3, 13000));
  run.frame(make(0, 128, 4, 13800));
  int second = run.control(1, 20000);
  HistogramJudgement one = run.checker.check_histograms(first, copy_of({{0, 0}, {0, 0}, {1, 3}}),
                                                        run.cycle(12500), run.cycle(12600));
  check(one.equal == 16, "first freeze: " + listing(run.checker));
  // the interval from the last frame before the clear is kept: 2,328 ns
  HistogramJudgement two = run.checker.check_histograms(
      second, copy_of({{0, 9}, {0, 9}, {1, interval_bin(2328)}, {1, interval_bin(800)}}),
      run.cycle(21000), run.cycle(21100));
  check(two.equal == 16, "second freeze: " + listing(run.checker));

  // counter events that disagree with the frames the model counts
  WriterRun wrong(config());
  wrong.frame(make(1, 64, 1, 10000));
  wrong.frame(make(1, 64, 2, 10672));
  wrong.counted[1] = 3;
  int freeze = wrong.control(1, 20000);
  wrong.checker.check_histograms(freeze, copy_of({{2, 0}, {2, 0}, {3, 3}}), wrong.cycle(21000),
                                 wrong.cycle(21100));
  check(has_kind(wrong.checker, "histogram"), "three counted by the counters, two by the model");
}

static void test_histogram_cuts() {
  // A flush between start and end words cuts the frame, a flush right after a good end word
  // leaves it undecided until the count settles it, and the port going down takes the next
  // frame's interval away.
  WriterRun run(config());
  run.frame(make(3, 64, 1, 10000));
  Frame cut = make(3, 1000, 2, 11000);
  run.checker.writer_flush(run.cycle(12000));
  run.frame(cut, false);
  run.frame(make(3, 64, 3, 30000));
  run.checker.writer_flush(run.cycle(30576 + 300) + 5);
  run.counted[3]--;                             // cut by the flush after all
  run.checker.writer_off(3, true, run.cycle(40000));
  run.checker.writer_off(3, false, run.cycle(50000));
  run.frame(make(3, 80, 4, 60000));
  int freeze = run.control(1, 70000);
  HistogramJudgement judgement = run.checker.check_histograms(
      freeze, copy_of({{6, 0}, {6, 2}}), run.cycle(71000), run.cycle(71100));
  check(judgement.equal == 16 && judgement.undecided == 0, listing(run.checker));

  // with two undecided frames and one count between them the model cannot tell
  WriterRun open(config());
  open.frame(make(5, 64, 1, 10000));
  open.checker.writer_flush(open.cycle(10576 + 300) + 3);
  open.frame(make(5, 200, 2, 20000));
  open.checker.writer_flush(open.cycle(20000 + 1600 + 300) + 3);
  open.counted[5] = 1;
  freeze = open.control(1, 40000);
  judgement = open.checker.check_histograms(freeze, copy_of({{10, 0}}), open.cycle(41000),
                                            open.cycle(41100));
  check(judgement.undecided >= 1 && open.checker.histograms_undecided() >= 1,
        std::to_string(judgement.undecided) + " undecided");
}

static void test_histogram_saturation() {
  // Loaded two below the top, three frames in one bin: the bin stops at the top and the flag is
  // set in the frozen copy and in the live one until a clear.
  WriterRun run(config());
  int load = run.control(2, 5000, kBinTop - 2);
  check(load == -1, "a load is no freeze");
  run.frame(make(6, 64, 1, 10000));
  run.frame(make(6, 64, 2, 10672));
  run.frame(make(6, 64, 3, 11344));
  int freeze = run.control(1, 20000);
  HistogramCopy copy;
  for (unsigned h = 0; h < kHistograms; h++)
    for (unsigned bin = 0; bin < (h % 2 ? kIntervalBins : kLengthBins); bin++) copy.bins[h][bin] = kBinTop - 2;
  copy.bins[12][0] = kBinTop;
  copy.bins[13][3] = kBinTop;
  copy.flags = 1u << 12 | 1u << (16 + 12);
  HistogramJudgement judgement = run.checker.check_histograms(freeze, copy, run.cycle(21000), run.cycle(21100));
  check(judgement.equal == 16 && judgement.frozen_flags_equal && judgement.live_flags_equal,
        listing(run.checker));
  copy.flags = 1u << 12;
  WriterRun again(config());
  again.control(2, 5000, kBinTop - 2);
  for (const Frame& frame : run.frames) again.frame(frame);
  freeze = again.control(1, 20000);
  again.checker.check_histograms(freeze, copy, again.cycle(21000), again.cycle(21100));
  check(has_kind(again.checker, "histogram"), "live flag missing");
}

static void test_writer_stamps() {
  // Records carry the start word's stamp, and a start word must match a frame.
  Checker checker(WriterRun::with_probe(config()));
  Frame frame = make(1, 64, 1, 10000);
  checker.writer_start(1, ns_to_stamp(10003), 900);
  checker.add_frame(frame);
  checker.writer_end(1, 64, 950);
  Stream stream;
  stream.record(frame, 2);
  stream.idle(2);
  stream.feed(checker);
  checker.writer_start(1, ns_to_stamp(90000), 9000);
  checker.finish();
  check(count_kind(checker, "stamp") == 1 && has_kind(checker, "writer"), listing(checker));
}

int main() {
  run("crc32 known answers", test_crc);
  run("frame building", test_frame_building);
  run("record of a 64-byte frame", test_record_64);
  run("record of a 65-byte frame", test_record_65);
  run("9,018 and 9,019 bytes", test_record_9018_and_9019);
  run("link-table filler form", test_filler_form);
  run("drop priority", test_fate_priority);
  run("time format", test_time);
  run("clean eight-port run", test_clean_run);
  run("no pass before finish", test_not_finished);
  run("order: swapped records", test_order_swap);
  run("order: ties go to the lower port", test_order_tie_by_port);
  run("order: release before an earlier start", test_release_too_early);
  run("sequence gap", test_sequence);
  run("payload byte and stamp bound", test_bytes_and_stamp);
  run("framing", test_framing);
  run("header reserved bits", test_header_fields);
  run("header lengths, flag and stamp range", test_header_lengths);
  run("stimulus and usage errors", test_usage_errors);
  run("latency bound", test_latency);
  run("latency after a jabber and a lost clock", test_latency_lost_clock_and_jabber);
  run("latency follows stamp order", test_latency_stamp_order);
  run("accounting", test_accounting);
  run("flush accounting", test_flush_accounting);
  run("lost clock", test_lost_clock);
  run("link-table cut record", test_cut_record);
  run("link filler and restart", test_link_fill_and_restart);
  run("cell reset", test_cell_reset);
  run("dropped frame sent as a record", test_dropped_frame_recorded);
  run("frame overtaken on its own port", test_overtaken_same_port);
  run("uncertain window", test_uncertain_window);
  run("histogram length bins", test_length_bins);
  run("histogram interval bins", test_interval_bins);
  run("histogram freeze bin for bin", test_histogram_freeze);
  run("histogram boundary by count, freeze and clear", test_histogram_boundary_and_clear);
  run("histogram cuts and undecided frames", test_histogram_cuts);
  run("histogram saturation and flags", test_histogram_saturation);
  run("start stamps at the writer", test_writer_stamps);
  std::printf("%d passed, %d failed\n", tests_passed, tests_failed);
  return tests_failed ? 1 : 0;
}
