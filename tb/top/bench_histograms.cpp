#include "bench.h"

#include <cstdio>

#ifndef TB_HISTOGRAMS
#define TB_HISTOGRAMS 0
#endif

namespace {

constexpr uint16_t kHistSelect = 0x5000;
constexpr uint16_t kHistFlags = 0x5004;
constexpr uint16_t kHistMissed = 0x500C;
constexpr uint16_t kHistLayout = 0x5010;
constexpr uint16_t kHistWindow = 0x5800;
constexpr double kCellCycleNs = 1000.0 / 90.0;

uint64_t to_ns(Ps time) { return uint64_t(std::max<Ps>(0, time) / kPsPerNs); }

} // namespace

// WRITER PROBE
// Writer words and control writes go to the model in cell-cycle order. Only mismatches are
// reported here, one check each.
void Bench::feed_writer()
{
    if (!model_)
        return;
    auto &events = writer_probe_.events();
    const auto &controls = shadow_.controls();
    size_t before = model_->mismatches().size();
    while (writer_fed_ < events.size() || controls_fed_ < controls.size()) {
        bool control_next = controls_fed_ < controls.size() &&
                            (writer_fed_ >= events.size() ||
                             controls[controls_fed_].cycle <= events[writer_fed_].cycle);
        if (control_next) {
            const auto &control = controls[controls_fed_++];
            int freeze = -1;
            if (control.accepted) {
                uint64_t counted[refmodel::kPorts];
                for (unsigned port = 0; port < refmodel::kPorts; port++)
                    counted[port] = control.counted[port];
                if (options_.plant == "hist_count")
                    counted[0]++;
                freeze = model_->histogram_control(control.bits, control.load_value & refmodel::kBinTop,
                                                   counted, control.cycle);
            }
            control_freeze_.push_back(freeze);
            continue;
        }
        const auto &event = events[writer_fed_++];
        switch (event.kind) {
        case WriterProbe::Kind::start: {
            uint64_t stamp = event.word;
            if (options_.plant == "writer_stamp" && !writer_planted_ && writer_probe_.starts() > 50) {
                stamp += 1;
                writer_planted_ = true;
                note("plant: start word of port %d handed to the model 1 ns late", event.port);
            }
            model_->writer_start(unsigned(event.port), stamp, event.cycle);
            break;
        }
        case WriterProbe::Kind::end:
            model_->writer_end(unsigned(event.port), event.word, event.cycle);
            break;
        case WriterProbe::Kind::off:
        case WriterProbe::Kind::on:
            model_->writer_off(unsigned(event.port), event.kind == WriterProbe::Kind::off, event.cycle);
            break;
        case WriterProbe::Kind::flush:
            model_->writer_flush(event.cycle);
            break;
        case WriterProbe::Kind::reset:
            model_->writer_reset(event.cycle);
            break;
        }
    }
    if (writer_fed_ == events.size()) {
        events.clear();
        writer_fed_ = 0;
    }
    size_t after = model_->mismatches().size();
    accounted_ += after - before;
    for (size_t i = before; i < after; i++)
        check("ingress writer words against the frames", false,
              "(" + model_->mismatches()[i].kind + ") " + model_->mismatches()[i].text);
}

uint64_t Bench::cycle_at(Ps time) const
{
    double behind = double(now_ - time) / (kCellCycleNs * double(kPsPerNs));
    uint64_t cycles = writer_probe_.cycles();
    return behind >= double(cycles) ? 0 : cycles - uint64_t(behind);
}

// EVENTS

void Bench::histogram_event(CaseEvent event)
{
    const auto &action = event.action;
    const auto &args = event.args;
    if (action == "hist_freeze" || action == "hist_freeze_busy" || action == "hist_freeze_bins") {
        if (now_ > spec_.duration && event.line > 0) {
            note("%s of line %d not written: the freeze before it was still being read when the "
                 "traffic ended", action.c_str(), event.line);
            freezes_dropped_++;
            return;
        }
        if (counters_busy_ || init_done_at_ < 0 || hold_cell_) {
            CaseEvent retry = event;
            retry.at = now_ + 1 * kPsPerUs;
            auto at = std::upper_bound(events_.begin() + long(next_event_), events_.end(), retry,
                                       [](const CaseEvent &a, const CaseEvent &b) { return a.at < b.at; });
            events_.insert(at, retry);
            return;
        }
        unsigned bits = unsigned(std::stoul(args[0], nullptr, 0)) & 7;
        int second = action == "hist_freeze_busy" ? int(std::stoul(args[1], nullptr, 0) & 7) : 0;
        unsigned bins = action == "hist_freeze_bins" ? unsigned(std::stoul(args[1], nullptr, 0)) + 1
                                                     : refmodel::kHistogramBins;
        std::string label = "freeze " + std::to_string(++counter_snapshots_);
        read_counters(label, [this](const CounterRead &read) {
            if (read.bits & 1)
                judge_counter_snapshot(read);
        }, bits, histograms_present_, second, std::min(bins, refmodel::kHistogramBins));
    } else if (action == "hist_flags") {
        uint32_t mask = uint32_t(std::stoul(args[0], nullptr, 0));
        uint32_t value = uint32_t(std::stoul(args[1], nullptr, 0));
        if (!histograms_present_) {
            note("hist_flags not run: this image has no histogram unit");
            return;
        }
        registers_.read(kHistFlags, [this, mask, value](const RegisterResult &r) {
            char detail[96];
            std::snprintf(detail, sizeof detail, "(HIST_FLAGS %08X, bits %08X expected %08X)", r.data,
                          mask, value);
            note("histogram flags over UDP %s", detail);
            check("HIST_FLAGS over UDP", !r.hung && !r.error && (r.data & mask) == value, detail);
        });
    }
}

// FROZEN COPY
// Each histogram by HIST_READ commands of 64 bins (the last one shorter for a partial read) on the
// management pins, then HIST_FLAGS, HIST_STATUS and HIST_MISSED in one READ. The management model
// predicts every reply from the bus accesses that the command engine made for it.

void Bench::read_histograms(std::shared_ptr<CounterRead> read)
{
    for (unsigned h = 0; h < refmodel::kHistograms; h++)
        for (unsigned first = 0; first < read->bins; first += refmodel::mgmt::kMaxWords) {
            unsigned count = std::min(read->bins - first, unsigned(refmodel::mgmt::kMaxWords));
            refmodel::mgmt::Command command;
            command.opcode = refmodel::mgmt::kHistRead;
            command.count = uint8_t(count);
            command.sequence = registers_.host().next_sequence();
            command.address = h;
            command.argument = first;
            char label[64];
            std::snprintf(label, sizeof label, "HIST_READ of %u bins of histogram %u from %u", count, h, first);
            MgmtJob job = registers_.host().command_job(command, label);
            read->hist_pending++;
            job.done = [this, read, h, first, count](const MgmtResult &result) {
                bool ok = result.replied && result.answer.status == refmodel::mgmt::kDone &&
                          result.answer.bins.size() == count;
                if (!ok)
                    read->hist_ok = false;
                for (size_t i = 0; i < result.answer.bins.size() && first + i < refmodel::kHistogramBins; i++)
                    read->copy.bins[h][first + i] = result.answer.bins[i];
                if (--read->hist_pending == 0)
                    read_histogram_flags(read);
            };
            registers_.host().submit(std::move(job));
        }
}

void Bench::read_histogram_flags(std::shared_ptr<CounterRead> read)
{
    auto words = std::make_shared<std::array<uint32_t, 3>>();
    auto left = std::make_shared<int>(3);
    for (int i = 0; i < 3; i++)
        registers_.read(uint16_t(kHistFlags + 4 * i), [this, read, words, left, i](const RegisterResult &r) {
            if (r.hung || r.error)
                read->hist_ok = false;
            (*words)[size_t(i)] = r.data;
            if (i == 0) {
                read->flags_issued = r.issued;
                read->flags_answered = r.answered;
                read->copy.flags = r.data;
            }
            if (--*left > 0)
                return;
            char detail[160];
            std::snprintf(detail, sizeof detail, "(%s: HIST_STATUS %08X, HIST_MISSED %u)",
                          read->label.c_str(), (*words)[1], (*words)[2]);
            check("frozen histograms read over UDP with no sweep running and no event missed",
                  read->hist_ok && ((*words)[1] & 1) == 0 && (*words)[2] == 0, detail);
            final_missed_ = (*words)[2];
            judge_histograms(*read);
            counters_busy_ = false;
            read->done(*read);
        });
}

// Every bin and flag of the freeze against the model, and each port's length bins against the
// counter events since the latest clear, where no load or saturation stands in the way.
void Bench::judge_histograms(const CounterRead &read)
{
    feed_writer();
    if (!model_ || read.control >= control_freeze_.size() || control_freeze_[read.control] < 0) {
        check("histogram freeze known to the model", false, "(" + read.label + ")");
        return;
    }
    refmodel::HistogramCopy copy = read.copy;
    if (options_.plant == "hist_bin") {
        copy.bins[0][0]++;
        note("plant: bin 0 of histogram 0 read one higher");
    }
    size_t before = model_->mismatches().size();
    refmodel::HistogramJudgement judgement = model_->check_histograms(
        control_freeze_[read.control], copy, cycle_at(read.flags_issued) - 40,
        cycle_at(read.flags_answered), to_ns(now_), read.bins);
    size_t added = model_->mismatches().size() - before;
    accounted_ += added;
    freezes_judged_++;
    freezes_full_ += read.bins == refmodel::kHistogramBins;
    histograms_equal_ += int(judgement.equal);
    histograms_undecided_ += int(judgement.undecided);

    uint64_t events = 0;
    for (unsigned h = 0; h < refmodel::kHistograms; h++)
        events += judgement.predicted_events[h];
    std::string lines;
    for (const auto &line : judgement.lines)
        lines += (lines.empty() ? "" : "; ") + line;
    // counted frames that the counter events contradict, which equal bins can hide at saturation
    for (size_t i = before; i < before + added; i++)
        if (model_->mismatches()[i].text.find("counter events show") != std::string::npos)
            lines += (lines.empty() ? "" : "; ") + model_->mismatches()[i].text;
    char detail[512];
    std::snprintf(detail, sizeof detail,
                  "(%s, bins 0 to %u: %u of 16 histograms equal, %u differ, %u undecided, %llu events, "
                  "HIST_FLAGS %08X%s%s)", read.label.c_str(), read.bins - 1, judgement.equal,
                  judgement.differ, judgement.undecided,
                  (unsigned long long)events, copy.flags, lines.empty() ? "" : "; ", lines.c_str());
    note("histograms %s", detail);
    bool live_ok = !judgement.live_flags_decided || judgement.live_flags_equal;
    check("histograms bin for bin and HIST_FLAGS against the model",
          added == 0 && judgement.differ == 0 && judgement.frozen_flags_equal && live_ok, detail);
    if (judgement.undecided > 0 || !judgement.live_flags_decided)
        check("histograms decided by the model", false, detail);

    // length bins against the counter events since the latest clear of this cell epoch
    const auto &controls = shadow_.controls();
    const auto &freeze = controls[read.control];
    const CounterShadow::Control *base = nullptr;
    for (size_t i = read.control; i-- > 0;) {
        const auto &earlier = controls[i];
        if (earlier.resets != freeze.resets)
            break;
        if (earlier.accepted && (earlier.bits & 6)) {
            base = &earlier;
            break;
        }
    }
    if (base && (base->bits & 6) == 2) {
        note("length bins not summed at %s: the live bins started from a load", read.label.c_str());
        return;
    }
    int wrong = 0;
    std::string first;
    for (unsigned port = 0; port < refmodel::kPorts; port++) {
        uint64_t sum = 0;
        bool saturated = false;
        for (unsigned bin = 0; bin < refmodel::kHistogramBins; bin++) {
            sum += read.copy.bins[2 * port][bin];
            saturated = saturated || read.copy.bins[2 * port][bin] == refmodel::kBinTop;
        }
        uint64_t counted = freeze.counted[port] - (base ? base->counted[port] : 0);
        if (saturated || sum == counted)
            continue;
        if (wrong++ == 0) {
            char text[128];
            std::snprintf(text, sizeof text, "port %u: bins sum to %llu, counter events %llu", port,
                          (unsigned long long)sum, (unsigned long long)counted);
            first = text;
        }
    }
    std::snprintf(detail, sizeof detail, "(%s, since %s%s%s)", read.label.c_str(),
                  base ? "the latest clear" : "the cell reset", wrong ? "; " : "", first.c_str());
    check("length bins sum to the counted frames of the counter snapshot", wrong == 0, detail);
}

// HIST_LAYOUT once the cell domain is ready. An image without the histogram unit answers target 5
// with rb_err, and the histograms are then reported as not run.
void Bench::check_histogram_layout()
{
    if (layout_checked_)
        return;
    layout_checked_ = true;
    registers_.read(kHistLayout, [this](const RegisterResult &r) {
        char detail[96];
        std::snprintf(detail, sizeof detail, "(HIST_LAYOUT %08X%s%s)", r.data, r.error ? ", rb_err" : "",
                      r.hung ? ", hung" : "");
        if (!TB_HISTOGRAMS && (r.error || r.hung)) {
            note("no histogram unit in this image %s", detail);
            return;
        }
        check("HIST_LAYOUT read over UDP", !r.hung && !r.error && r.data == refmodel::kHistogramLayout, detail);
        histograms_present_ = !r.hung && !r.error;
    });
}

void Bench::report_histograms()
{
    if (!histograms_present_ && !TB_HISTOGRAMS) {
        std::printf("NOT RUN  histograms bin for bin: this image has no histogram unit (target 5 "
                    "answers rb_err)\n");
        return;
    }
    char detail[192];
    std::snprintf(detail, sizeof detail,
                  "(%d freezes compared, %d of them in full, %d histograms equal, %d undecided, %d "
                  "snapshots not read, %d freezes not written)",
                  freezes_judged_, freezes_full_, histograms_equal_, histograms_undecided_,
                  freezes_unread_, freezes_dropped_);
    note("histograms %s", detail);
    check("histograms compared at least at the end of the case", freezes_judged_ > 0, detail);
    std::snprintf(detail, sizeof detail, "(writer probe %llu cycles, counter shadow %llu)",
                  (unsigned long long)writer_probe_.cycles(), (unsigned long long)shadow_.cycles());
    check("writer probe and counter shadow count the same cell cycles",
          writer_probe_.cycles() == shadow_.cycles(), detail);
}
