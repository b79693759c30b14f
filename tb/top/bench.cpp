#include "bench.h"
#include "udp_relay.h"

#include "Vtb_top.h"
#include "verilated.h"
#include "verilated_vpi.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <stdexcept>

namespace {

constexpr Ps kHousekeeping = 250 * kPsPerNs;
constexpr Ps kLostWindow = 12 * kPsPerUs;
constexpr Ps kInitBound = 30 * kPsPerUs;
constexpr Ps kInitLeast = 22 * kPsPerUs;       // the free list takes 22.8 us to initialize
constexpr Ps kRestartLeast = 427 * kPsPerNs;    // 64 restart words at 150 MHz
constexpr Ps kRestartMost = 2 * kPsPerUs;
// The final reads include the frozen histograms, 64 HIST_READ commands of about 30 us each.
constexpr Ps kFinalReadLimit = 6000 * kPsPerUs;
// A port back from PORT_RESET: the drain (640 cell cycles, 7.1 us) runs to its end, then the
// receive reset is released and the first time reload lands.
constexpr uint64_t kPortResetReturnNs = 8000;

uint64_t to_ns(Ps time) { return uint64_t(std::max<Ps>(0, time) / kPsPerNs); }

double to_us(Ps time) { return double(time) / double(kPsPerUs); }

int event_arguments(const std::string &action)
{
    static const struct {
        const char *name;
        int count;
    } table[] = {{"stop_clock", 1}, {"start_clock", 1}, {"port_reset", 2},
                 {"cell_reset", 1}, {"link_reset", 1}, {"lt_inject", 1},
                 {"flush", 0},      {"credit_stall", 1}, {"expect_free", 0},
                 {"read", 1},       {"write", 2},        {"expect_low", 1},        {"port_release", 1},
                 {"cell_release", 0}, {"link_release", 0}, {"ref_reset", 1}, {"ref_release", 0},
                 {"counter_snapshot", 0}, {"counter_load", 1}, {"hist_freeze", 1},
                 {"hist_freeze_busy", 2}, {"hist_flags", 2}, {"cell_reset_hist", 1},
                 {"hist_freeze_bins", 2}, {"pps_error_pin", 1}};
    for (const auto &entry : table)
        if (action == entry.name)
            return entry.count;
    if (rx_delay_arguments(action) >= 0)
        return rx_delay_arguments(action);
    return MgmtHost::event_arguments(action);
}

// Low word of a port counter in the snapshot copy; the high word follows at +4.
uint16_t port_counter(int port, int index)
{
    return uint16_t(reg::port_base + reg::port_stride * port + 8 * index);
}

// Port counters in register order, 16'h00 to 16'h58
const char *const kCounterNames[12] = {
    "FRAMES_QUEUED", "BYTES_QUEUED",  "DROP_CRC",           "DROP_RUNT",
    "DROP_OVERSIZE", "DROP_ABORT",    "DROP_NO_CELL",       "DROP_NO_DESCRIPTOR",
    "DROP_LOST_CLOCK", "DROP_OVERFLOW", "LOST_CLOCK_EVENTS", "DROP_FLUSH"};
constexpr int kLostClockEvents = 10;

// Model counter k is register k, except DROP_FLUSH, which follows LOST_CLOCK_EVENTS.
int counter_register(unsigned model_index) { return model_index < 10 ? int(model_index) : 11; }

// STAMP BOUND
// The specification's bound is +/-16 ns around the design's fixed offset, which a case can shift.
constexpr double kStampBoundNs = 16.0;
constexpr size_t kCalibrationRecords = 64;
// A step reaches every receive copy within 272 ns, and a backward step holds the copies still for
// its size as well.
constexpr Ps kStepReach = 272 * kPsPerNs;
constexpr Ps kStepBefore = 16 * kPsPerNs;

// PPS period of the build (TB_PPS_PERIOD_SHIFT of 10), whose multiples from a whole second are
// the boundaries that the error is measured against
constexpr double kPpsPeriodNs = 1e9 / 1024;

// LOST CLOCK AT THE FAR END
// The specification's lost-clock limit, and the transfer from a merge release to the record's
// last word at the far end: a fixed part, one cell cycle for each output FIFO word and one link
// cycle for each record word after the header.
constexpr Ps kLostLimit = 5 * kPsPerUs;
constexpr Ps kTransferFixed = 300 * kPsPerNs;
constexpr double kCellCycleNs = 1000.0 / 90.0;
constexpr double kLinkWordNs = 20.0 / 3.0;
// Two stamps differ from the difference of their SFD times by at most twice the stamp bound.
constexpr Ps kStampMargin = 32 * kPsPerNs;
// A frame that leaves no record has its chain discarded within this time of its end.
constexpr Ps kDiscardTime = 2 * kPsPerUs;

Ps link_words(double words) { return Ps(words * kLinkWordNs * double(kPsPerNs)); }

// A stall's backlog must be gone within the time to drain a full buffer of 64-byte records and a
// full output FIFO with the link's spare rate at the worst record load: (163,840 + 8,192) bytes
// at 1,200 - 1,035 MB/s.
constexpr Ps kBacklogLimit = 1050 * kPsPerUs;

} // namespace

Bench::Bench(const CaseSpec &spec, const BenchOptions &options, VerilatedContext *context)
    : spec_(spec), options_(options), context_(context),
      decoder_([this](const LinkWord &word) { tap_word(word); },
               [this](Ps when, const std::string &text) { link_error(when, text); }),
      far_end_(spec, [this](Ps when, const std::string &text) { link_error(when, text); }),
      registers_(spec, [this](const std::string &name, bool ok, const std::string &detail) {
                     check(name, ok, detail);
                 }, [this](const std::string &text) { note("%s", text.c_str()); }),
      pps_(spec)
{
    registers_.host().set_plant(options.plant);
    shadow_.set_plant(options.plant);
    top_ = std::make_unique<Vtb_top>(context_);

    for (int port = 0; port < 8; port++)
        sources_.push_back(std::make_unique<RgmiiSource>(
            port, spec_, [this](const SentFrame &frame) { frame_ended(frame); },
            [this](const SentFrame &frame) { frame_cut(frame); }));

    events_ = spec_.events;
    for (const auto &event : events_) {
        int count = event_arguments(event.action);
        if (count < 0 || int(event.args.size()) != count)
            throw std::runtime_error(spec_.name + ".case:" + std::to_string(event.line) +
                                     ": bad event " + event.action);
    }
    if (options_.relay_port > 0)
        relay_ = std::make_unique<UdpRelay>(
            options_.relay_port, registers_.host(),
            [this](const std::string &name, bool ok, const std::string &detail) { check(name, ok, detail); },
            [this](const std::string &text) { note("%s", text.c_str()); });
    std::stable_sort(events_.begin(), events_.end(),
                     [](const CaseEvent &a, const CaseEvent &b) { return a.at < b.at; });
}

Bench::~Bench() { top_->final(); }

// CHECKS

void Bench::check(const std::string &name, bool ok, const std::string &detail)
{
    if (ok) {
        passed_++;
        if (options_.verbose)
            std::printf("%10.3f us  pass  %s %s\n", to_us(now_), name.c_str(), detail.c_str());
        return;
    }
    failed_++;
    char line[512];
    std::snprintf(line, sizeof line, "%10.3f us  FAIL  %s %s", to_us(now_), name.c_str(),
                  detail.c_str());
    failures_.push_back(line);
    std::printf("%s\n", line);
}

void Bench::note(const char *format, ...)
{
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("%10.3f us  %s\n", to_us(now_), text);
}

// A model call passes when it adds no mismatch.
void Bench::model_step(const std::string &name, size_t before)
{
    size_t after = model_->mismatches().size();
    accounted_ += after - before;
    if (after == before) {
        check(name, true);
        return;
    }
    for (size_t i = before; i < after; i++) {
        const auto &mismatch = model_->mismatches()[i];
        check(name, false, "(" + mismatch.kind + ") " + mismatch.text);
    }
}

// STEPPING

Ps Bench::next_time() const
{
    Ps next = std::min({ref_next_, registers_.host().next_time(), pps_.next_time(),
                        housekeeping_next_, watch_next_, decoder_.next_time(), far_end_.next_time()});
    if (now_ < board_release_)
        next = std::min(next, board_release_);
    for (const auto &source : sources_)
        next = std::min(next, source->next_time());
    if (next_event_ < events_.size())
        next = std::min(next, std::max(now_, events_[next_event_].at));
    if (top_->eventsPending())
        next = std::min(next, Ps(top_->nextTimeSlot()));
    return next;
}

void Bench::advance()
{
    now_ = next_time();
    context_->time(uint64_t(now_));

    ref_rose_ = false;
    if (now_ >= ref_next_) {
        ref_level_ = !ref_level_;
        ref_rose_ = ref_level_;
        // half periods counted in fs, so that a ppm offset does not accumulate rounding
        ref_edges_++;
        double half_fs = 4.0e6 / (1.0 + spec_.ref_ppm * 1e-6);
        ref_next_ = Ps((double(ref_edges_) * half_fs + 500.0) / 1000.0);
    }
    if (now_ >= registers_.host().next_time())
        registers_.host().fire(now_);
    if (now_ >= pps_.next_time()) {
        bool was_high = pps_.level();
        pps_.fire(now_);
        if (pps_.level() && !was_high)
            pps_rises_.push_back(now_);
    }
    for (auto &source : sources_)
        if (now_ >= source->next_time())
            source->fire(now_, pins_);
    if (now_ >= decoder_.next_time()) {
        uint8_t frame = top_->link_frame;
        if (options_.plant == "frame" && now_ > 60 * kPsPerUs && !frame_planted_) {
            frame ^= 1;
            frame_planted_ = true;
            note("plant: inverted one sample of frame pair 0");
        }
        decoder_.fire(now_, top_->link_clk, frame, top_->link_data);
    }
    if (now_ >= far_end_.next_time())
        far_end_.fire(now_);
    while (next_event_ < events_.size() && events_[next_event_].at <= now_)
        start_event(events_[next_event_++]);

    top_->ref_clk = ref_level_;
    top_->board_rst_n = now_ >= board_release_;
    top_->cap_rxc = pins_.rxc;
    top_->cap_rx_ctl = pins_.ctl;
    top_->cap_rxd = pins_.rxd;
    top_->link_credit = far_end_.credit_pin();
    top_->hold_cell_reset = hold_cell_;
    top_->hold_link_reset = hold_link_;
    top_->hold_ref_reset = hold_ref_;
    top_->mgmt_rxc = registers_.host().pins().rxc;
    top_->mgmt_rx_ctl = registers_.host().pins().ctl;
    top_->mgmt_rxd = registers_.host().pins().rxd;
    top_->hold_mgmt_reset = registers_.host().hold_reset();
    top_->pps_in = pps_.level();
    top_->eval();

    if (ref_rose_) {
        registers_.on_ref_rise(now_);
        top_->eval();
        time_probe_.sample(now_);
    }
    registers_.host().observe(now_, top_->mgmt_txc, top_->mgmt_tx_ctl, top_->mgmt_txd);
    decoder_.observe(now_, top_->link_clk, top_->link_frame, top_->link_data);
    shadow_.step(now_);
    writer_probe_.step(now_);
    if (!writer_probe_.events().empty() || controls_fed_ < shadow_.controls().size())
        feed_writer();

    if (now_ >= watch_next_)
        watch_merge();
    if (now_ >= housekeeping_next_) {
        housekeeping_next_ = now_ + kHousekeeping;
        housekeeping();
        if (relay_)
            relay_->step(now_);
    }
}

// STIMULUS

void Bench::add_to_model(const SentFrame &sent)
{
    refmodel::Frame frame;
    frame.port = unsigned(sent.port);
    frame.bytes = sent.bytes;
    frame.rx_error = sent.error_offset >= 0;
    frame.rx_error_offset = frame.rx_error ? size_t(sent.error_offset) : 0;
    // The model's frame starts after the SFD. RX_ER before it is given as RX_ER on byte 0, which
    // has the same outcome, a DROP_ABORT and no record.
    if (sent.preamble_error >= 0) {
        frame.rx_error = true;
        frame.rx_error_offset = 0;
    }
    frame.sfd_ns = to_ns(sent.sfd_time);
    frame.last_byte_ns = to_ns(sent.last_time);
    size_t index = model_->add_frame(frame);
    if (index == refmodel::kNoFrame)
        return;
    double design = std::nan("");
    time_probe_.at(sent.sfd_time, &design);
    sfd_design_.resize(index + 1, std::nan(""));
    sfd_time_.resize(index + 1, 0);
    sfd_design_[index] = design;
    sfd_time_[index] = sent.sfd_time;
}

void Bench::frame_ended(const SentFrame &frame)
{
    frames_sent_[frame.port]++;
    if (!model_) {
        early_frames_.push_back(frame);
        return;
    }
    add_to_model(frame);
}

// The start word reaches the crossing FIFO on the fourth rising RXC edge after the SFD
// (*Interface*, Lost clock), so a frame whose clock stops sooner is not seen and not counted if
// the clock stays stopped until the receive reset. Every case restarts a stopped clock later than
// that; a clock back before the reset would need the model to predict DROP_LOST_CLOCK for 1 to 3.
constexpr int kSfdEdgesSeen = 4;

void Bench::frame_cut(const SentFrame &frame)
{
    if (frame.cut_at < kSfdEdgesSeen) {
        frames_sent_[frame.port]++;
        note("port %d clock stopped %d rising edges after the SFD (%s): not seen", frame.port,
             frame.cut_at, frame.name.c_str());
        return;
    }
    note("port %d clock stopped at frame byte %d of %zu (%s)", frame.port, frame.cut_at,
         frame.bytes.size(), frame.name.c_str());
    frame_ended(frame);
}

// LINK

// Plants feed one checker a known-bad input: a corrupted byte, two swapped records, a late
// record, a broken frame pin, a wrong free count, a wrong counter or a shifted stamp offset.
void Bench::tap_word(const LinkWord &input)
{
    LinkWord word = input;
    bool header = false;
    if (word.restart) {
        tap_words_left_ = 0;
    } else if (tap_words_left_ == 0 && word.data != refmodel::kIdleWord &&
               refmodel::decode_header(word.data).sync == refmodel::kSync) {
        header = true;
        tap_words_left_ = int(refmodel::decode_header(word.data).record_words);
        tap_record_++;
    }
    int record = tap_record_ - 1;
    bool in_record = tap_words_left_ > 0;
    bool last = tap_words_left_ == 1;
    if (in_record)
        tap_words_left_--;

    if (options_.plant == "byte" && in_record && record == 4 && last && !header) {
        word.data ^= 0x1;
        note("plant: flipped bit 0 of the last word of record 4");
    }
    Ps model_time = word.time;
    if (options_.plant == "late" && in_record && record == 4)
        model_time += 150 * kPsPerUs;
    if (options_.plant == "swap" && in_record && (record == 4 || record == 5)) {
        if (record == 4) {
            tap_held_.push_back(word);
            return;
        }
        link_word(word, word.time);
        if (last) {
            note("plant: record 4 delivered after record 5");
            for (const auto &held : tap_held_)
                link_word(held, held.time);
            tap_held_.clear();
        }
        return;
    }
    link_word(word, model_time);
}

void Bench::link_word(const LinkWord &word, Ps model_time)
{
    far_end_.word(word);
    if (!model_)
        return;

    size_t before = model_->mismatches().size();
    size_t records = model_->records().size();
    if (word.restart)
        model_->link_restart(to_ns(word.time));
    else
        model_->link_word(word.data, to_ns(model_time));

    // Mismatches of a record are counted with the record, the rest here.
    size_t after = model_->mismatches().size();
    accounted_ += after - before;
    bool bad_record = model_->records().size() > records && !model_->records().back().ok;
    if (!bad_record)
        for (size_t i = before; i < after; i++)
            check("link stream", false, "(" + model_->mismatches()[i].kind + ") " +
                                            model_->mismatches()[i].text);
}

void Bench::link_error(Ps when, const std::string &text)
{
    char detail[256];
    std::snprintf(detail, sizeof detail, "at %.3f us: %s", to_us(when), text.c_str());
    check("link decode", false, detail);
}

// EVENTS

void Bench::start_event(CaseEvent event)
{
    const auto &action = event.action;
    const auto &args = event.args;
    if (args.size() < 3)
        note("event %s %s", action.c_str(), args.empty() ? "" : args[0].c_str());

    auto insert = [this](CaseEvent follow) {
        auto at = std::upper_bound(events_.begin() + long(next_event_), events_.end(), follow,
                                   [](const CaseEvent &a, const CaseEvent &b) { return a.at < b.at; });
        events_.insert(at, follow);
    };

    if (delay_event(event)) {
    } else if (action == "stop_clock") {
        sources_[size_t(std::stoi(args[0]))]->stop_clock(now_);
    } else if (action == "start_clock") {
        int port = std::stoi(args[0]);
        sources_[size_t(port)]->start_clock(now_);
        stopped_[port] = false;
        if (model_)
            model_->clock_start(unsigned(port), to_ns(now_), to_ns(spec_.restart_quiet));
    } else if (action == "port_reset") {
        // Hold the reset back until it lands well inside a frame, so that exactly that frame
        // is cut and must be counted. The write goes as a UDP command, so it lands about one
        // command latency later, and the model takes the cycle the bus monitor saw.
        int port = std::stoi(args[0]);
        const SentFrame *frame = sources_[size_t(port)]->current();
        bool traffic = sources_[size_t(port)]->pending(now_);
        Ps lands = now_ + registers_.latency();
        bool inside = registers_.udp_idle() && frame && frame->sfd_time < lands - 100 * kPsPerNs &&
                      frame->sfd_time + Ps(frame->bytes.size()) * 8 * kPsPerNs > lands + 400 * kPsPerNs;
        Ps first = args.size() > 2 ? Ps(std::stoll(args[2])) : event.at;
        if (traffic && !inside && now_ < first + 20 * kPsPerUs) {
            CaseEvent retry = event;
            retry.at = now_ + 20 * kPsPerNs;
            retry.args.resize(3);
            retry.args[2] = std::to_string(first);
            insert(retry);
            return;
        }
        port_reset_ |= uint8_t(1u << port);
        Ps hold = parse_time(args[1]);
        registers_.write(reg::cell_control, control_value(false), [this, port](const RegisterResult &r) {
            check("PORT_RESET write acknowledged", !r.hung && !r.error,
                  "port " + std::to_string(port));
            if (model_)
                model_->clock_stop(unsigned(port), to_ns(r.answered));
        }, now_, true);
        stops_since_reset_[port]++;
        insert({now_ + hold, "port_release", {args[0]}, event.line});
    } else if (action == "port_release") {
        int port = std::stoi(args[0]);
        port_reset_ &= uint8_t(~(1u << port));
        registers_.write(reg::cell_control, control_value(false), [this, port](const RegisterResult &r) {
            check("PORT_RESET release acknowledged", !r.hung && !r.error,
                  "port " + std::to_string(port));
            if (model_)
                model_->clock_start(unsigned(port), to_ns(r.answered), kPortResetReturnNs);
            // access in the first cycle after the release write
            registers_.read(port_counter(port, 0), [this, port](const RegisterResult &read) {
                check("counter read in the first cycle after PORT_RESET ends", !read.hung && !read.error,
                      "port " + std::to_string(port));
            }, 0, true);
        }, now_, true);
    } else if (action == "hist_freeze" || action == "hist_freeze_busy" || action == "hist_freeze_bins" ||
               action == "hist_flags") {
        histogram_event(event);
    } else if (action == "cell_reset" || action == "cell_reset_hist") {
        hold_cell_ = true;
        hist_after_reset_ = action == "cell_reset_hist";
        init_done_at_ = -1;
        std::fill(stops_since_reset_, stops_since_reset_ + 8, 0);
        single_injections_ = double_injections_ = 0;
        // The model hears of the reset once the record on the link has ended, so that record is
        // still matched to the sequence it started in.
        pending_cell_reset_ = {now_, now_ + parse_time(args[0]) + kInitBound};
        pending_cell_release_ = now_ + parse_time(args[0]);
        if (model_)
            model_->allow_link_fill(true);
        insert({now_ + parse_time(args[0]), "cell_release", {}, event.line});
    } else if (action == "cell_release") {
        hold_cell_ = false;
        if (options_.netlist) {
            Ps released = now_ - (options_.plant == "after" ? 40 * kPsPerUs : 0);
            registers_.read(reg::cell_status, [this, released](const RegisterResult &r) {
                // Refused while the free list initializes, and initialized once the bound is past.
                Ps since = r.issued - released;
                bool ok = !r.hung && (since < kInitLeast ? r.error
                                      : since > kInitBound ? !r.error && (r.data & 1) : true);
                char detail[96];
                std::snprintf(detail, sizeof detail, "(%.3f us after the release, %s)", to_us(since),
                              r.hung ? "hung" : r.error ? "error" : "answered");
                check("cell access over UDP after a cell reset refused while initializing", ok, detail);
            }, now_, true);
            return;
        }
        Ps released = now_ + (options_.plant == "after" ? 40 * kPsPerUs : 0);
        if (hist_after_reset_) {
            // The histogram target in the first cycle, then a freeze as soon as the cell domain
            // is ready, which must be accepted.
            registers_.exact_read(reg::hist_layout, [this](const RegisterResult &r) {
                check("histogram access in the first cycle after a cell reset answered with an error",
                      !r.hung && r.error, r.hung ? "(hung)" : r.error ? "" : "(answered as done)");
            }, released);
            auto at = std::upper_bound(events_.begin() + long(next_event_), events_.end(),
                                       CaseEvent{now_ + kInitLeast, "", {}, 0},
                                       [](const CaseEvent &a, const CaseEvent &b) { return a.at < b.at; });
            events_.insert(at, CaseEvent{now_ + kInitLeast, "hist_freeze", {"1"}, 0});
            return;
        }
        registers_.exact_read(reg::cell_status, [this](const RegisterResult &r) {
            check("cell access in the first cycle after reset answered with an error",
                  !r.hung && r.error,
                  r.hung ? "(hung)" : r.error ? "" : "(answered as done)");
        }, released);
    } else if (action == "link_reset") {
        hold_link_ = true;
        link_resets_++;
        if (model_)
            for (unsigned port = 0; port < 8; port++)
                model_->uncertain(port, to_ns(now_ - spec_.latency_bound),
                                  to_ns(now_ + parse_time(args[0]) + 5 * kPsPerUs));
        insert({now_ + parse_time(args[0]), "link_release", {}, event.line});
    } else if (action == "link_release") {
        hold_link_ = false;
        if (options_.netlist) {
            Ps released = now_ + (options_.plant == "after" ? 40 * kPsPerUs : 0);
            registers_.read(reg::link_status, [this, released](const RegisterResult &r) {
                // No link can be past its 64 restart words before they have been sent, and none
                // should still be restarting well after them.
                Ps since = r.issued - released;
                bool restarting = r.error || (r.data & 1);
                bool ok = !r.hung && (restarting ? since <= kRestartMost : since >= kRestartLeast);
                char detail[96];
                std::snprintf(detail, sizeof detail, "(%.3f us after the release, %s, LINK_STATUS %X)",
                              to_us(since), r.hung ? "hung" : r.error ? "error" : "answered", r.data);
                check("link access over UDP after a link reset refused or past the restart", ok, detail);
            }, now_, true);
            return;
        }
        Ps released = now_ + (options_.plant == "after" ? 40 * kPsPerUs : 0);
        registers_.exact_read(reg::link_status, [this](const RegisterResult &r) {
            bool ok = !r.hung && (r.error || (r.data & 1));
            check("link access in the first cycle after reset refused or shows the restart", ok,
                  r.hung ? "(hung)" : "");
        }, released);
    } else if (action == "ref_reset") {
        // The management port is reset with its domain, so no command may be in flight.
        if (!registers_.udp_idle()) {
            CaseEvent retry = event;
            retry.at = now_ + 100 * kPsPerNs;
            insert(retry);
            return;
        }
        registers_.host().pause_until(now_ + parse_time(args[0]) + 2 * kPsPerUs);
        registers_.host().reference_reset();
        hold_ref_ = true;
        insert({now_ + parse_time(args[0]), "ref_release", {}, event.line});
    } else if (action == "ref_release") {
        // The time base keeps counting through a reset of its own domain.
        hold_ref_ = false;
        auto seconds = std::make_shared<uint32_t>(0);
        registers_.exact_read(reg::time_sec, [this, seconds](const RegisterResult &r) {
            check("TIME_SEC read in the first cycle after a ref reset", !r.hung && !r.error);
            *seconds = r.data;
            Ps issued = r.issued, answered = r.answered;
            registers_.exact_read(reg::time_ns, [this, seconds, issued, answered](const RegisterResult &n) {
                int64_t design = int64_t(*seconds) * 1000000000 + n.data;
                int64_t offset = design - int64_t(to_ns((issued + answered) / 2));
                char detail[96];
                std::snprintf(detail, sizeof detail, "(design minus testbench time %lld ns, was %lld ns)",
                              (long long)offset, (long long)stamp_offset_ns_);
                int64_t drift = offset - stamp_offset_ns_;
                check("time base kept through a ref reset",
                      !n.hung && !n.error && std::abs(drift) <= 2 * calibration_spread_ / kPsPerNs,
                      detail);
            });
        }, now_);
    } else if (action == "lt_inject") {
        uint32_t bits = uint32_t(std::stoul(args[0], nullptr, 0)) & 3;
        registers_.write(reg::lt_inject, 4u | bits, [this](const RegisterResult &r) {
            check("LT_INJECT write acknowledged", !r.hung && !r.error);
        }, now_, true);
        if (bits == 3) {
            double_injections_++;
            if (model_)
                model_->expect_cut_records(1);
        } else if (bits != 0) {
            single_injections_++;
        }
    } else if (action == "flush") {
        registers_.write(reg::cell_control, control_value(true), [this](const RegisterResult &r) {
            check("flush write acknowledged", !r.hung && !r.error);
            if (model_)
                model_->buffer_flush(to_ns(r.answered));
        }, now_, true);
    } else if (action == "credit_stall") {
        Ps until = now_ + parse_time(args[0]);
        // The backlog after the stall is judged from the link at the end, see judge_backlogs().
        far_end_.stall(now_, until);
        if (model_)
            model_->credit_stall(to_ns(now_), to_ns(until));
        quiet_after_ = std::max(quiet_after_, until + spec_.quiet_time);
    } else if (action == "expect_free") {
        registers_.read(reg::free_count, [this](const RegisterResult &r) {
            check("FREE_COUNT read", !r.hung && !r.error);
            if (!model_)
                return;
            uint32_t value = (r.data & 0xFFF) + (options_.plant == "free" ? 1 : 0);
            size_t before = model_->mismatches().size();
            model_->check_free_count(value, to_ns(r.answered));
            model_step("free count at an expected point", before);
        });
    } else if (action == "expect_low") {
        uint32_t most = uint32_t(std::stoul(args[0], nullptr, 0));
        registers_.read(reg::free_low, [this, most](const RegisterResult &r) {
            char detail[96];
            std::snprintf(detail, sizeof detail, "(FREE_LOW %u, at most %u expected)",
                          r.data & 0xFFF, most);
            check("FREE_LOW shows the buffer held the frames at once",
                  !r.hung && !r.error && (r.data & 0xFFF) <= most, detail);
        });
    } else if (action == "pps_error_pin") {
        // PPS_ERROR against the error at the pin of the last rise before the read: the nearest
        // period boundary less the time base at that rise, from the time probe.
        int64_t limit = std::stoll(args[0], nullptr, 0);
        registers_.read(reg::pps_error, [this, limit](const RegisterResult &r) {
            auto rise = std::lower_bound(pps_rises_.begin(), pps_rises_.end(), r.issued);
            double design = 0;
            bool known = rise != pps_rises_.begin() && time_probe_.at(*(rise - 1), &design);
            if (r.hung || r.error || !known) {
                check("PPS_ERROR within its bound of the error at the pin", false,
                      r.hung || r.error ? "(read failed)" : "(no rise with a known time base before the read)");
                return;
            }
            double into = std::fmod(design, kPpsPeriodNs);
            double pin = into >= kPpsPeriodNs / 2 ? kPpsPeriodNs - into : -into;
            int64_t measured = int64_t(int32_t(r.data));
            char detail[160];
            std::snprintf(detail, sizeof detail,
                          "(%lld ns measured, %.1f ns at the pin at %.3f us, time base %.1f ns, at most %lld ns apart)",
                          (long long)measured, pin, to_us(*(rise - 1)), design, (long long)limit);
            check("PPS_ERROR within its bound of the error at the pin", std::fabs(double(measured) - pin) <= double(limit),
                  detail);
        });
    } else if (action == "read") {
        uint16_t address = uint16_t(std::stoul(args[0], nullptr, 0));
        registers_.read(address, [this](const RegisterResult &r) {
            note("read %04X = %08X%s%s", r.address, r.data, r.error ? " error" : "",
                 r.hung ? " hung" : "");
        });
    } else if (action == "counter_snapshot") {
        if (counters_busy_ || init_done_at_ < 0 || hold_cell_) {
            CaseEvent retry = event;
            retry.at = now_ + 1 * kPsPerUs;
            insert(retry);
            return;
        }
        std::string label = "snapshot " + std::to_string(++counter_snapshots_);
        freezes_unread_ += histograms_present_;
        read_counters(label, [this](const CounterRead &read) { judge_counter_snapshot(read); });
    } else if (action == "counter_load") {
        if (counters_busy_ || init_done_at_ < 0 || hold_cell_) {
            CaseEvent retry = event;
            retry.at = now_ + 1 * kPsPerUs;
            insert(retry);
            return;
        }
        load_counters(event);
    } else if (MgmtHost::event_arguments(action) >= 0) {
        registers_.host().event(action, args, now_);
    } else if (action == "write") {
        uint16_t address = uint16_t(std::stoul(args[0], nullptr, 0));
        registers_.write(address, uint32_t(std::stoul(args[1], nullptr, 0)),
                         [this](const RegisterResult &r) {
                             check("register write acknowledged", !r.hung && !r.error);
                         });
    }
}

void Bench::startup()
{
    registers_.read(reg::id, [this](const RegisterResult &r) {
        char detail[64];
        std::snprintf(detail, sizeof detail, "(read %08X)", r.data);
        check("ID register", !r.hung && !r.error && r.data == reg::id_value, detail);
    }, 1 * kPsPerUs);

    auto seconds = std::make_shared<uint32_t>(0);
    registers_.read(reg::time_sec, [this, seconds](const RegisterResult &r) {
        check("TIME_SEC read", !r.hung && !r.error);
        *seconds = r.data;
        Ps issued = r.issued, answered = r.answered;
        registers_.read(reg::time_ns, [this, seconds, issued, answered](const RegisterResult &n) {
            check("TIME_NS read", !n.hung && !n.error && n.data < 1000000000u);
            calibrated(uint64_t(*seconds) * 1000000000ull + n.data, issued, answered);
        }, 0, true);
    }, 1500 * kPsPerNs);
}

void Bench::calibrated(uint64_t design_ns, Ps issued, Ps answered)
{
    Ps middle = (issued + answered) / 2;
    Ps spread = (answered - issued) / 2 + 8 * kPsPerNs;
    stamp_offset_ns_ = int64_t(design_ns) - int64_t(to_ns(middle));
    calibration_spread_ = spread;
    note("time base calibrated: design time minus testbench time %lld ns (+/- %lld ns)",
         (long long)stamp_offset_ns_, (long long)(spread / kPsPerNs));

    refmodel::CheckerConfig config;
    config.stamp_offset_ns = stamp_offset_ns_ + options_.stamp_delay / kPsPerNs +
                             (options_.plant == "stamp" ? 200 : 0);
    config.stamp_bound_ns = uint64_t((spec_.stamp_bound + spread) / kPsPerNs);
    config.latency_bound_ns = uint64_t(spec_.latency_bound / kPsPerNs);
    config.writer_probe = writer_probe_.bound();
    if (registers_.time_map().bound())
        config.stamp_time = [this](uint64_t stamp) { return registers_.time_map().testbench_ns(stamp); };
    model_ = std::make_unique<refmodel::Checker>(config);

    for (const auto &frame : early_frames_)
        add_to_model(frame);
    early_frames_.clear();
}

// HOUSEKEEPING

bool Bench::quiet(Ps span) const
{
    for (const auto &source : sources_)
        if (source->busy() || now_ - source->last_activity() < span)
            return false;
    return !far_end_.in_record() && now_ - far_end_.last_record_end() >= 5 * kPsPerUs;
}

// Cells that frames other than the cut one may hold at this moment: complete frames not yet
// seen on the link, and frames in progress.
int Bench::other_cells(int port) const
{
    int cells = 0;
    for (const auto &state : model_->frames())
        if (!state.appeared && !state.missing && state.prediction.fate == refmodel::Fate::Record)
            cells += int(state.prediction.cells);
    for (const auto &source : sources_) {
        const SentFrame *frame = source->current();
        if (frame && frame->port != port && frame->sfd_time < now_)
            cells += int((now_ - frame->sfd_time) / (8 * kPsPerNs) / 64 + 1);
    }
    return cells;
}

void Bench::poll_lost_clock(LostClock &lost)
{
    if (lost.polling)
        return;
    lost.polling = true;
    size_t index = size_t(&lost - &lost_[0]);
    if (lost.reading_status) {
        registers_.exact_read(reg::cell_status, [this, index](const RegisterResult &r) {
            LostClock &entry = lost_[index];
            entry.polling = false;
            entry.reading_status = false;
            // one read of CELL_STATUS shows every port, so it serves every port being watched
            if (r.error || r.hung)
                return;
            for (auto &other : lost_)
                if (!other.judged && ((r.data >> (8 + other.port)) & 1) && other.detect < 0)
                    other.detect = r.answered;
        });
    } else {
        registers_.exact_read(reg::free_count, [this, index](const RegisterResult &r) {
            LostClock &entry = lost_[index];
            entry.polling = false;
            entry.reading_status = true;
            if (r.error || r.hung)
                return;
            uint32_t value = r.data & 0xFFF;
            for (auto &other : lost_) {
                if (other.judged || other.cells_back >= 0 || r.answered < other.stop)
                    continue;
                int others = other_cells(other.port);
                if (int(value) + others >= int(model_->expected_free_count()))
                    other.cells_back = r.answered;
            }
            if (options_.verbose)
                note("port %d down watch: FREE_COUNT %u", entry.port, value);
        });
    }
}

// The merge stops waiting for a port once its off input (down or in reset) is set, which only
// the design's own signal shows with better than a register-access resolution.
void Bench::watch_merge()
{
    watch_next_ = kNever;
    if (!merge_off_)
        return;
    s_vpi_value value;
    value.format = vpiIntVal;
    vpi_get_value(static_cast<vpiHandle>(merge_off_), &value);
    for (auto &lost : lost_) {
        if (lost.judged || lost.release >= 0)
            continue;
        if ((value.value.integer >> lost.port) & 1)
            lost.release = now_;
        else
            watch_next_ = now_ + 20 * kPsPerNs;
    }
}

void Bench::judge_lost_clock(LostClock &lost)
{
    lost.judged = true;

    // one FREE_COUNT read over UDP serves every port stopped at the same moment
    size_t index = size_t(&lost - &lost_[0]);
    for (size_t other = 0; other < index && lost.free_read < 0; other++)
        if (std::llabs(lost_[other].stop - lost.stop) <= kPsPerUs)
            lost.free_read = lost_[other].free_read;
    if (lost.free_read < 0) {
        lost.free_read = int(index);
        registers_.read(reg::free_count, [this, index](const RegisterResult &r) {
            lost_[index].free_result = r;
            lost_[index].free_answered = true;
            lost_[index].free_expected = model_->expected_free_count();
        });
    }
    if (options_.netlist) {
        note("port %d lost clock: probe and stand-in checks off on the netlist", lost.port);
        return;
    }

    Ps scale = options_.plant == "lost" ? 100 : 1;
    auto judge = [&](const char *what, Ps measured, Ps bound) {
        char detail[160];
        if (bound < 0) {
            note("port %d lost clock: %s not judged in this case", lost.port, what);
            return;
        }
        if (measured < 0)
            std::snprintf(detail, sizeof detail, "port %d: not seen within %.1f us", lost.port,
                          to_us(kLostWindow));
        else
            std::snprintf(detail, sizeof detail, "port %d: %.3f us (bound %.3f us)", lost.port,
                          to_us(measured - lost.stop), to_us(bound / scale));
        check(std::string("lost clock ") + what, measured >= 0 && measured - lost.stop <= bound / scale,
              detail);
    };
    judge("detected", lost.detect, spec_.detect_bound);
    if (!merge_off_)
        check("merge probe present for the lost-clock timing", false, options_.merge_probe);
    judge("merge released", lost.release, spec_.release_bound);
    judge("cells back", lost.cells_back, spec_.cells_back_bound);
}

// A frame holds its port's merge key until its end word has passed the writer, or an oversize
// frame until its 9,019th byte.
Ps Bench::hold_end(const refmodel::FrameState &state) const
{
    Ps sfd = Ps(state.frame.sfd_ns) * kPsPerNs;
    Ps last = Ps(state.frame.last_byte_ns) * kPsPerNs;
    return std::min(last, sfd + Ps(refmodel::kOversizeLength + 1) * 8 * kPsPerNs);
}

// Cells that some frame may still hold at a moment in [from, until]: a frame that left a record
// until its last word reached the far end, one that left none until its discard, and no more
// cells than had arrived by then. A frame cut by a stopped clock is allowed the specification's
// lost-clock limit.
int Bench::cells_possibly_held(Ps from, Ps until) const
{
    int cells = 0;
    for (const auto &state : model_->frames()) {
        Ps sfd = Ps(state.frame.sfd_ns) * kPsPerNs;
        if (sfd >= until)
            continue;
        Ps freed = hold_end(state) + kDiscardTime;
        if (state.record != refmodel::kNoFrame) {
            const auto &record = model_->records()[state.record];
            freed = Ps(record.arrival_ns) * kPsPerNs + link_words(record.header.record_words);
        }
        for (const auto &lost : lost_)
            if (int(state.frame.port) == lost.port && sfd <= lost.stop &&
                Ps(state.frame.last_byte_ns) * kPsPerNs >= lost.stop)
                freed = lost.stop + kLostLimit;
        if (freed <= from)
            continue;
        int arrived = int((until - sfd) / (512 * kPsPerNs)) + 1;
        cells += std::min(int(state.prediction.cells), arrived);
    }
    return cells;
}

// Judged from the far end and the management port alone: the first record that only the
// stopped ports held back must reach the far end within the lost-clock limit plus its transfer,
// and FREE_COUNT read over UDP afterwards must show the cut frames' cells back.
void Bench::judge_far_end()
{
    const auto &frames = model_->frames();
    const auto &records = model_->records();
    int judged = 0;
    for (size_t index = 0; index < lost_.size(); index++) {
        const LostClock &lost = lost_[index];
        if (lost.free_read != int(index))
            continue;

        // ports stopped at this moment
        unsigned stopped = 0;
        Ps stop = lost.stop;
        std::string names;
        for (const auto &other : lost_)
            if (other.free_read == lost.free_read) {
                stopped |= 1u << other.port;
                stop = std::min(stop, other.stop);
                names += (names.empty() ? "" : ",") + std::to_string(other.port);
            }
        char detail[384];

        // free count over UDP
        if (!lost.free_answered || lost.free_result.hung || lost.free_result.error) {
            check("FREE_COUNT read over UDP after a lost clock", false,
                  "(ports " + names + std::string(lost.free_answered ? ", answered with an error)" : ", no answer)"));
        } else {
            const auto &read = lost.free_result;
            uint32_t value = (read.data & 0xFFF) + (options_.plant == "lost_free" ? 1 : 0);
            int held = cells_possibly_held(read.issued, read.answered);
            int low = int(lost.free_expected) - held;
            std::snprintf(detail, sizeof detail,
                          "(ports %s stopped at %.3f us; read at %.3f us: %u, model %u less 0 to %d "
                          "cells still held)", names.c_str(), to_us(stop), to_us(read.answered),
                          value, lost.free_expected, held);
            note("lost clock free count %s", detail);
            check("FREE_COUNT over UDP after a lost clock is 2,048 less the cells still held",
                  int(value) >= low && value <= lost.free_expected, detail);
        }

        // where each stopped port holds the merge: its cut frame, or its last horizon
        Ps held[8];
        for (int port = 0; port < 8; port++)
            held[port] = stop - 16 * 8 * kPsPerNs;
        for (const auto &state : frames)
            if (((stopped >> state.frame.port) & 1) && Ps(state.frame.sfd_ns) * kPsPerNs <= stop &&
                Ps(state.frame.last_byte_ns) * kPsPerNs >= stop)
                held[state.frame.port] = Ps(state.frame.sfd_ns) * kPsPerNs;

        // the first record on the link that only the stopped ports hold back
        size_t chosen = refmodel::kNoFrame;
        const refmodel::FrameState *blocker = nullptr;
        for (size_t candidate = 0; candidate < frames.size(); candidate++) {
            const auto &state = frames[candidate];
            Ps sfd = Ps(state.frame.sfd_ns) * kPsPerNs;
            if (state.record == refmodel::kNoFrame || Ps(state.frame.last_byte_ns) * kPsPerNs > stop)
                continue;
            bool behind = false;
            for (int port = 0; port < 8; port++)
                behind = behind || (((stopped >> port) & 1) && sfd > held[port] + kStampMargin);
            if (!behind)
                continue;
            const refmodel::FrameState *holding = nullptr;
            for (const auto &other : frames)
                if (!((stopped >> other.frame.port) & 1) &&
                    Ps(other.frame.sfd_ns) * kPsPerNs < sfd + kStampMargin && hold_end(other) > stop &&
                    (!holding || hold_end(other) > hold_end(*holding)))
                    holding = &other;
            if (holding) {
                if (!blocker)
                    blocker = holding;
                continue;
            }
            if (chosen == refmodel::kNoFrame || state.record < frames[chosen].record)
                chosen = candidate;
        }
        if (chosen == refmodel::kNoFrame) {
            if (blocker)
                note("ports %s stopped at %.3f us: every later record is also held by port %u (frame "
                     "from %.3f us to %.3f us), far end not judged", names.c_str(), to_us(stop),
                     blocker->frame.port, double(blocker->frame.sfd_ns) / 1000.0,
                     to_us(hold_end(*blocker)));
            else
                note("ports %s stopped at %.3f us: no record started behind them and ended before "
                     "the stop, far end not judged", names.c_str(), to_us(stop));
            continue;
        }

        const auto &state = frames[chosen];
        const auto &record = records[state.record];
        unsigned words = record.header.record_words;
        unsigned ahead = 0;
        for (size_t other = 0; other < state.record; other++)
            if (Ps(records[other].arrival_ns) * kPsPerNs > stop)
                ahead += records[other].header.record_words;
        Ps transfer = kTransferFixed + Ps(double((words + 1) / 2) * kCellCycleNs * double(kPsPerNs)) +
                      link_words(words - 1);
        Ps deadline = stop + kLostLimit + transfer + link_words(ahead);
        Ps last_word = Ps(record.arrival_ns) * kPsPerNs + link_words(words - 1);
        if (options_.plant == "release") {
            last_word += kLostLimit;
            note("plant: the far end takes the held record %.0f us late", to_us(kLostLimit));
        }

        bool stalled = false;
        for (const auto &backlog : far_end_.backlogs())
            stalled = stalled || (backlog.from < deadline && (backlog.gone == kNever || backlog.gone > stop));
        std::snprintf(detail, sizeof detail,
                      "(ports %s stopped at %.3f us; port %u frame from %.3f us, %u words, last word "
                      "%+.3f us; bound %.3f us: 5 us, transfer %.3f us, %u words ahead)",
                      names.c_str(), to_us(stop), state.frame.port, double(state.frame.sfd_ns) / 1000.0,
                      words, to_us(last_word - stop), to_us(deadline - stop), to_us(transfer), ahead);
        note("lost clock far end %s", detail);
        if (lost.release >= 0)
            note("lost clock far end: merge released %+.3f us, release to last word %.3f us",
                 to_us(lost.release - stop), to_us(last_word - lost.release));
        if (stalled) {
            note("lost clock far end not judged: a credit stall or its backlog overlaps");
            continue;
        }
        judged++;
        check("lost clock: first record held back by the stopped ports reaches the far end in time",
              last_word <= deadline, detail);
    }
    if (!lost_.empty() && judged == 0)
        check("far end judged for a clock stop of the case", false,
              "(no stop has a record that only the stopped ports hold back)");
}

void Bench::check_quiet()
{
    if (quiet_checked_ || now_ < quiet_after_ || hold_cell_ || hold_link_ || hold_ref_ ||
        init_done_at_ < 0)
        return;
    if (!quiet(spec_.quiet_time) || !registers_.idle())
        return;
    quiet_checked_ = true;
    registers_.read(reg::free_count, [this](const RegisterResult &r) {
        check("FREE_COUNT read after a burst", !r.hung && !r.error);
        // The read lands a command's round trip later, so traffic may have resumed meanwhile.
        if (!quiet(spec_.quiet_time)) {
            note("burst check left for the next quiet spell: traffic resumed before the read");
            quiet_checked_ = false;
            return;
        }
        uint32_t value = (r.data & 0xFFF) + (options_.plant == "free" ? 1 : 0);
        note("burst over: FREE_COUNT %u, model expects %u", value, model_->expected_free_count());
        size_t before = model_->mismatches().size();
        model_->check_free_count(value, to_ns(r.answered));
        model_step("free count back after a burst", before);
    });
}

void Bench::housekeeping()
{
    // cell domain ready
    if (init_done_at_ < 0 && now_ > 2 * kPsPerUs && registers_.idle() && !hold_cell_) {
        registers_.read(reg::cell_status, [this](const RegisterResult &r) {
            if (init_done_at_ < 0 && !r.hung && !r.error && (r.data & 1)) {
                init_done_at_ = r.answered;
                note("cell domain initialized");
                check_histogram_layout();
                if (spec_.credit_grant > 0)
                    registers_.write(reg::credit_grant, uint32_t(spec_.credit_grant),
                                     [this](const RegisterResult &w) {
                                         check("CREDIT_GRANT write", !w.hung && !w.error);
                                     }, 0, true);
            }
        });
    }

    if (options_.plant == "credit" && now_ > 40 * kPsPerUs && !credit_planted_) {
        credit_planted_ = true;
        far_end_.forget(spec_.credit_units);
        note("plant: far end forgets the credit it has returned");
    }

    // stopped clocks
    for (int port = 0; port < 8; port++) {
        auto &source = *sources_[size_t(port)];
        if (source.stopped() && !stopped_[port] && model_) {
            stopped_[port] = true;
            Ps stop = source.stop_time();
            model_->clock_stop(unsigned(port), to_ns(stop));
            stops_since_reset_[port]++;
            LostClock lost{port, stop, 0};
            uint64_t held = to_ns(stop);
            for (const auto &state : model_->frames())
                if (int(state.frame.port) == port && state.frame.sfd_ns <= to_ns(stop) &&
                    state.frame.last_byte_ns >= to_ns(stop))
                    held = state.frame.sfd_ns;
            lost.held_stamp_ns = uint64_t(int64_t(held) + stamp_offset_ns_ + options_.stamp_delay / kPsPerNs);
            lost_.push_back(lost);
            watch_next_ = now_;
            quiet_after_ = std::max(quiet_after_, stop + 20 * kPsPerUs);
        }
    }
    for (auto &lost : lost_) {
        if (lost.judged)
            continue;
        if (now_ > lost.stop + kLostWindow)
            judge_lost_clock(lost);
        else if (!options_.netlist)
            poll_lost_clock(lost);
    }

    if (!model_)
        return;

    if (pending_cell_reset_.first >= 0 && !far_end_.in_record()) {
        model_->cell_reset(to_ns(pending_cell_reset_.first), to_ns(pending_cell_reset_.second),
                           to_ns(pending_cell_release_));
        pending_cell_reset_ = {-1, -1};
    }

    check_quiet();
    if (!quiet(spec_.quiet_time / 4))
        quiet_checked_ = false;

    switch (phase_) {
    case Phase::traffic:
        if (now_ >= spec_.duration && !(relay_ && relay_->active()))
            phase_ = Phase::settle;
        break;
    case Phase::settle: {
        bool lost_done = std::all_of(lost_.begin(), lost_.end(),
                                     [](const LostClock &l) { return l.judged; });
        bool drained = quiet(spec_.quiet_time) && registers_.idle() && lost_done &&
                       !hold_cell_ && !hold_link_ && !hold_ref_ && now_ >= quiet_after_ &&
                       init_done_at_ >= 0 && !counters_busy_;
        // A freeze still being read is waited for, since its reads would meet the final ones, and
        // the output then has a while more to drain.
        if (counters_busy_)
            freeze_read_end_ = now_;
        bool late = now_ >= std::max(spec_.duration + spec_.settle, freeze_read_end_ + 100 * kPsPerUs);
        if (drained || late) {
            check("design drained after the stimulus", drained,
                  drained ? "" : "(settle limit reached with records or frames outstanding)");
            phase_ = Phase::final_reads;
            final_deadline_ = now_ + kFinalReadLimit;
            final_reads();
        }
        break;
    }
    case Phase::final_reads:
        if (final_pending_ == 0 && registers_.idle()) {
            phase_ = Phase::done;
        } else if (now_ > final_deadline_) {
            check("final register reads complete", false);
            phase_ = Phase::done;
        }
        break;
    case Phase::done:
        break;
    }
}

// END OF RUN

void Bench::final_reads()
{
    auto read = [this](uint16_t address, uint32_t *into) {
        final_pending_++;
        registers_.read(address, [this, into, address](const RegisterResult &r) {
            final_pending_--;
            char detail[64];
            std::snprintf(detail, sizeof detail, "(address %04X)", address);
            check("final register read", !r.hung && !r.error, detail);
            *into = r.data;
        });
    };
    read(reg::free_count, &final_free_);
    read(reg::cell_status, &final_status_);
    read(reg::lt_corrected, &final_corrected_);
    read(reg::lt_uncorrectable, &final_uncorrectable_);
    final_pending_++;
    read_counters("final", [this](const CounterRead &counters) {
        final_counters(counters);
        final_pending_--;
    }, 1, histograms_present_);
    read(reg::records_sent, &final_records_sent_);
    read(reg::records_filled, &final_filled_);
    read(reg::restarts, &final_restarts_);
    registers_.host().final_reads();
}

// From a credit stall's start until its backlog is gone the latency bound is not judged.
void Bench::judge_backlogs()
{
    Ps limit = options_.plant == "backlog" ? kBacklogLimit / 1000 : kBacklogLimit;
    for (const auto &backlog : far_end_.backlogs()) {
        Ps gone = backlog.gone == kNever ? now_ : backlog.gone;
        model_->latency_unchecked(to_ns(backlog.from), to_ns(gone));
        char detail[192];
        std::snprintf(detail, sizeof detail,
                      "(stall %.3f to %.3f us, backlog gone %s%.3f us after its end, limit %.0f us)",
                      to_us(backlog.from), to_us(backlog.until),
                      backlog.gone == kNever ? "not seen, " : "", to_us(gone - backlog.until),
                      to_us(limit));
        note("credit stall %s", detail);
        check("backlog after a credit stall gone within the drain time",
              backlog.gone != kNever && backlog.gone - backlog.until <= limit, detail);
    }
}

// Each stamp is compared with the time base at the frame's SFD on the pins. Frames that start
// while a step of the time base is on its way to the receive copies are left out, as the
// specification allows.
void Bench::judge_stamps()
{
    std::vector<double> errors;
    std::vector<double> port_errors[8];
    size_t near_step = 0, unknown = 0;
    for (const auto &record : model_->records()) {
        if (record.frame == refmodel::kNoFrame || !refmodel::stamp_valid(record.stamp))
            continue;
        if (record.frame >= sfd_design_.size() || std::isnan(sfd_design_[record.frame])) {
            unknown++;
            continue;
        }
        Ps sfd = sfd_time_[record.frame];
        bool stepped = false;
        for (const auto &step : time_probe_.steps()) {
            Ps held = step.second < 0 ? -step.second * kPsPerNs : 0;
            stepped = stepped || (sfd >= step.first - kStepBefore && sfd <= step.first + held + kStepReach);
        }
        if (stepped) {
            near_step++;
            continue;
        }
        double error = double(refmodel::stamp_to_ns(record.stamp)) - sfd_design_[record.frame];
        if (options_.plant == "stamp16" && errors.size() == 100)
            error += kStampBoundNs + 1.0;
        errors.push_back(error);
        port_errors[record.header.port & 7].push_back(error);
    }
    if (unknown > 0)
        check("time base known at every SFD", false,
              "(" + std::to_string(unknown) + " records with no time base sample around the SFD)");
    if (errors.empty()) {
        note("stamp bound: no record to judge");
        return;
    }

    // measured middles, printed beside the judgement
    size_t first = std::min(kCalibrationRecords, errors.size());
    auto span = std::minmax_element(errors.begin(), errors.begin() + long(first));
    auto whole = std::minmax_element(errors.begin(), errors.end());
    note("stamp middle %.2f ns from the first %zu records (spread %.2f ns), %.2f ns over all %zu "
         "(spread %.2f ns)", (*span.first + *span.second) / 2, first, *span.second - *span.first,
         (*whole.first + *whole.second) / 2, errors.size(), *whole.second - *whole.first);
    for (int port = 0; port < 8; port++) {
        const auto &own = port_errors[size_t(port)];
        if (own.empty())
            continue;
        auto range = std::minmax_element(own.begin(), own.end());
        note("stamp middle port %d: %.2f ns (spread %.2f ns, %zu records)", port,
             (*range.first + *range.second) / 2, *range.second - *range.first, own.size());
    }

    double offset = double(spec_.stamp_offset) / double(kPsPerNs);
    double low = 0, high = 0;
    size_t outside = 0;
    for (double error : errors) {
        low = std::min(low, error - offset);
        high = std::max(high, error - offset);
        outside += std::abs(error - offset) > kStampBoundNs;
    }
    char detail[256];
    std::snprintf(detail, sizeof detail,
                  "(offset %.2f ns; %zu stamps %+.2f to %+.2f ns around it, %zu outside; %zu near a "
                  "time step)", offset, errors.size(), low, high, outside, near_step);
    note("stamp bound %s", detail);
    check("stamps within 16 ns of the design's offset", outside == 0, detail);
}

void Bench::report()
{
    if (!model_) {
        check("reference model started (time base calibrated)", false);
        return;
    }

    // drop accounting and free count
    size_t before = model_->mismatches().size();
    uint32_t free_value = (final_free_ & 0xFFF) + (options_.plant == "free" ? 1 : 0);
    model_->check_free_count(free_value, to_ns(now_));
    model_step("free count at the end", before);

    before = model_->mismatches().size();
    model_->check_uncorrectable(final_uncorrectable_, to_ns(now_));
    model_step("LT_UNCORRECTABLE against the injected errors", before);

    for (int port = 0; port < 8; port++) {
        refmodel::PortCounters counters;
        for (unsigned index = 0; index < refmodel::kCounters; index++)
            counters.value[index] = final_counters_[port][counter_register(index)];
        if (options_.plant == "counter" && port == 0)
            counters[refmodel::Counter::DropCrc]++;
        before = model_->mismatches().size();
        model_->reconcile(unsigned(port), counters, to_ns(now_));
        model_step("drop accounting port " + std::to_string(port), before);
    }

    if (options_.plant == "status") {
        final_status_ ^= 0x0106;
        final_corrected_++;
        final_counters_[0][kLostClockEvents]++;
        final_records_sent_ += 2;
        note("plant: CELL_STATUS bits 1, 2 and 8, LT_CORRECTED, LOST_CLOCK_EVENTS of port 0 "
             "and RECORDS_SENT altered");
    }

    for (const auto &expectation : spec_.counters)
        for (int port = 0; port < 8; port++)
            if (expectation.ports & (1u << port)) {
                uint64_t value = final_counters_[port][expectation.counter];
                char counter_detail[96];
                std::snprintf(counter_detail, sizeof counter_detail, "(port %d: %llu, expected %llu)", port,
                              (unsigned long long)value, (unsigned long long)expectation.value);
                check(std::string("final ") + kPortCounterNames[expectation.counter] + " as the case expects",
                      value == expectation.value, counter_detail);
            }

    if (spec_.no_drops)
        for (int port = 0; port < 8; port++) {
            uint64_t dynamic = final_counters_[port][6] + final_counters_[port][7] +
                               final_counters_[port][8] + final_counters_[port][9];
            check("no frame lost to space or clock, port " + std::to_string(port), dynamic == 0,
                  "(" + std::to_string(dynamic) + " dropped)");
        }

    uint8_t down_expected = 0;
    for (int port = 0; port < 8; port++)
        if (sources_[size_t(port)]->stopped())
            down_expected |= uint8_t(1u << port);
    char detail[128];
    std::snprintf(detail, sizeof detail, "(CELL_STATUS %08X, ports down expected %02X)",
                  final_status_, down_expected);
    check("ports down in CELL_STATUS", ((final_status_ >> 8) & 0xFF) == down_expected, detail);
    check("no buffer parity alarm", !(final_status_ & 4), detail);
    check("link-table alarm set exactly when a double-bit error was injected",
          bool(final_status_ & 2) == (double_injections_ > 0), detail);
    std::snprintf(detail, sizeof detail, "(LT_CORRECTED %u, single-bit injections %u)",
                  final_corrected_, single_injections_);
    check("LT_CORRECTED counts the single-bit injections", final_corrected_ == single_injections_,
          detail);
    for (int port = 0; port < 8; port++) {
        std::snprintf(detail, sizeof detail, "port %d: %llu, clock stops %u", port,
                      (unsigned long long)final_counters_[port][kLostClockEvents],
                      stops_since_reset_[port]);
        check("LOST_CLOCK_EVENTS", final_counters_[port][kLostClockEvents] == stops_since_reset_[port],
              detail);
    }
    if (far_end_.restarts() > 0) {
        std::snprintf(detail, sizeof detail,
                      "(RECORDS_SENT %u, headers since the last restart %llu, in all %llu)",
                      final_records_sent_, (unsigned long long)far_end_.records_since_restart(),
                      (unsigned long long)far_end_.records());
        // A link reset can cut a header word on its way through the output gearing.
        uint64_t seen = far_end_.records();
        bool ok = final_records_sent_ >= seen && final_records_sent_ - seen <= link_resets_;
        check("RECORDS_SENT counts every header sent since power-up", ok, detail);
    }

    judge_counter_edges();
    judge_backlogs();
    delay_windows_closed();
    before = model_->mismatches().size();
    model_->finish(to_ns(now_));
    model_step("records, order and latency", before);
    judge_stamps();
    judge_far_end();
    report_histograms();

    // records judged one by one
    int good = 0, bad = 0;
    int64_t stamp_low = INT64_MAX, stamp_high = INT64_MIN;
    for (const auto &record : model_->records()) {
        if (record.ok)
            good++;
        else
            bad++;
        if (record.frame != refmodel::kNoFrame) {
            const auto &frame = model_->frames()[record.frame].frame;
            int64_t error = int64_t(refmodel::stamp_to_ns(record.stamp)) -
                            int64_t(frame.sfd_ns) - stamp_offset_ns_;
            stamp_low = std::min(stamp_low, error);
            stamp_high = std::max(stamp_high, error);
        }
    }
    passed_ += good;
    failed_ += bad;
    size_t unaccounted = model_->mismatches().size() - accounted_;
    if (unaccounted > 0)
        check("model mismatches outside any check", false,
              "(" + std::to_string(unaccounted) + ", see the list below)");

    // records sent with no idle word between them, one link word every 6.667 ns
    int run = 1, longest = 0;
    const auto &all = model_->records();
    for (size_t i = 1; i < all.size(); i++) {
        double spacing = double(all[i].arrival_ns) - double(all[i - 1].arrival_ns);
        double words = double(all[i - 1].header.record_words) * 20.0 / 3.0;
        run = std::abs(spacing - words) <= 1.5 ? run + 1 : 1;
        longest = std::max(longest, run);
    }
    if (spec_.back_to_back > 0)
        check("records leave back to back", longest >= spec_.back_to_back,
              "(longest run " + std::to_string(longest) + ", expected at least " +
                  std::to_string(spec_.back_to_back) + ")");

    std::printf("\n%s: %s\n", spec_.name.c_str(), spec_.title.c_str());
    std::printf("  %-34s %s\n", "port", "  0      1      2      3      4      5      6      7");
    auto row = [](const char *name, auto value) {
        std::printf("  %-34s", name);
        for (int port = 0; port < 8; port++)
            std::printf(" %6llu", (unsigned long long)value(port));
        std::printf("\n");
    };
    row("frames sent", [this](int p) { return frames_sent_[p]; });
    for (int index = 0; index < 12; index++)
        row(kCounterNames[index], [this, index](int p) { return final_counters_[p][index]; });
    std::printf("  records %d judged good, %d bad; link words %llu; restarts seen %llu; longest "
                "back-to-back run %d\n", good, bad, (unsigned long long)decoder_.words(),
                (unsigned long long)far_end_.restarts(), longest);
    std::printf("  latency max %.3f us, %u records not judged (credit stall or unchecked)\n",
                double(model_->max_latency_ns()) / 1000.0, model_->latency_unjudged());
    if (stamp_low <= stamp_high)
        std::printf("  stamp minus SFD time minus calibration: %lld to %lld ns (offset %lld ns)\n",
                    (long long)stamp_low, (long long)stamp_high, (long long)stamp_offset_ns_);
    std::printf("  bit time %.1f to %.1f ps, bank offset %d bit times, far-end peak %d units\n",
                double(decoder_.min_bit_time()), double(decoder_.max_bit_time()),
                decoder_.max_bank_offset(), far_end_.max_occupied());
    std::printf("  FREE_COUNT %u, LT_CORRECTED %u, LT_UNCORRECTABLE %u, RECORDS_SENT %u, "
                "RECORDS_FILLED %u, RESTARTS %u\n",
                final_free_ & 0xFFF, final_corrected_, final_uncorrectable_, final_records_sent_,
                final_filled_, final_restarts_);
    for (const auto &lost : lost_)
        std::printf("  port %d clock stop at %.3f us: detected %+.3f us, merge released %+.3f us, "
                    "cells back %+.3f us\n",
                    lost.port, to_us(lost.stop), lost.detect < 0 ? -1.0 : to_us(lost.detect - lost.stop),
                    lost.release < 0 ? -1.0 : to_us(lost.release - lost.stop),
                    lost.cells_back < 0 ? -1.0 : to_us(lost.cells_back - lost.stop));
    if (options_.verbose)
        for (const auto &record : model_->records())
            std::printf("  record seq %5u port %u length %5u stamp %llu ns arrival %.3f us latency "
                        "%.3f us%s%s%s\n",
                        record.header.sequence, record.header.port, record.header.frame_length,
                        (unsigned long long)refmodel::stamp_to_ns(record.stamp),
                        double(record.arrival_ns) / 1000.0, double(record.latency_ns) / 1000.0,
                        record.ok ? "" : " BAD", record.link_filled ? " link-filled" : "",
                        record.cut_cell >= 0 ? " cut" : "");
    if (options_.verbose)
        for (const auto &state : model_->frames())
            if (!state.appeared)
                std::printf("  frame port %u length %5zu SFD %.3f us last byte %.3f us: %s%s\n",
                            state.frame.port, state.frame.bytes.size(),
                            double(state.frame.sfd_ns) / 1000.0,
                            double(state.frame.last_byte_ns) / 1000.0,
                            refmodel::fate_name(state.prediction.fate),
                            state.uncertain ? ", uncertain" : state.missing ? ", missing" : "");
    std::printf("\n%s", model_->summary(40).c_str());
    if (!failures_.empty()) {
        std::printf("\nfailed checks (first 40):\n");
        for (size_t i = 0; i < failures_.size() && i < 40; i++)
            std::printf("%s\n", failures_[i].c_str());
    }
}

int Bench::run()
{
    std::string missing = registers_.bind(options_.bus_scope, options_.stub_scope);
    if (!missing.empty()) {
        check("register-bus signal present for the bus monitor", false, missing);
        std::printf("%d passed, %d failed\n", passed_, failed_);
        return 1;
    }
    missing = shadow_.bind(options_.counter_scope);
    if (!missing.empty())
        check("counter store input present for the shadow count", false, missing);

    if (!options_.netlist)
        merge_off_ = vpi_handle_by_name(const_cast<PLI_BYTE8 *>(options_.merge_probe.c_str()), nullptr);
    missing = writer_probe_.bind(options_.writer_scope);
    if (!missing.empty())
        check("cell core input present for the writer probe", false, missing);
    std::string probe = options_.plant == "noprobe" ? options_.time_probe + "_missing" : options_.time_probe;
    if (!time_probe_.bind(probe))
        check("time base probe present for the stamp bound", false, probe);

    top_->board_rst_n = 0;
    top_->eval();
    if (spec_.time_start) {
        // The time registers have no reset, so a board can start from any time.
        for (const auto &part : {std::make_pair("seconds", spec_.time_start_seconds),
                                 std::make_pair("nanoseconds", spec_.time_start_nanoseconds)}) {
            std::string name = options_.time_scope + "." + part.first;
            vpiHandle handle = vpi_handle_by_name(const_cast<PLI_BYTE8 *>(name.c_str()), nullptr);
            check("time base register present for time_start", handle != nullptr, name);
            if (!handle)
                continue;
            s_vpi_value value;
            value.format = vpiIntVal;
            value.value.integer = int32_t(part.second);
            vpi_put_value(handle, &value, nullptr, vpiNoDelay);
        }
        top_->eval();
    }
    startup();
    note("case %s: %s", spec_.name.c_str(), spec_.title.c_str());

    Ps wall_limit = spec_.duration + spec_.settle + kFinalReadLimit;
    while (phase_ != Phase::done && !context_->gotFinish()) {
        advance();
        if (relay_ && relay_->active())
            wall_limit = std::max(wall_limit, now_ + spec_.settle + kFinalReadLimit);
        if (now_ > wall_limit) {
            check("run finished within its time limit", false);
            break;
        }
    }

    report();
    std::printf("%d passed, %d failed\n", passed_, failed_);
    return failed_ == 0 ? 0 : 1;
}
