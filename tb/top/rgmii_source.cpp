#include "rgmii_source.h"

#include "refmodel.h"

#include <algorithm>
#include <cmath>

int RgmiiSource::next_id_ = 0;

RgmiiSource::RgmiiSource(int port, const CaseSpec &spec, FrameHook on_end, FrameHook on_cut)
    : port_(port), spec_(spec), on_end_(std::move(on_end)), on_cut_(std::move(on_cut)),
      random_(spec.seed * 1000003u + uint64_t(port) * 7919u + 17u)
{
    period_fs_ = int64_t(std::llround(8.0e6 / (1.0 + spec.ppm[port] * 1e-6)));
    origin_fs_ = spec.phase[port] * 1000;
    for (const auto &frame : spec.frames)
        if (frame.port == port)
            explicit_.push_back(frame);
    std::stable_sort(explicit_.begin(), explicit_.end(),
                     [](const ExplicitFrame &a, const ExplicitFrame &b) { return a.at < b.at; });
    schedule();
}

void RgmiiSource::schedule()
{
    int64_t fs = origin_fs_ + cycle_ * period_fs_ + step_ * period_fs_ / 4;
    if (step_ == data_rise || step_ == data_fall)
        fs += spec_.skew[port_] * 1000;
    next_ps_ = (fs + 500) / 1000;
}

void RgmiiSource::start_clock(Ps at)
{
    if (!stopped_)
        return;
    stopped_ = false;
    stop_at_ = kNever;
    origin_fs_ = at * 1000;
    cycle_ = 0;
    step_ = data_rise;
    mode_ = Mode::gap;
    gap_left_ = int(std::max<Ps>(1, spec_.restart_quiet / (8 * kPsPerNs)));
    schedule();
}

const Traffic *RgmiiSource::active_traffic(Ps now) const
{
    if (now >= spec_.duration)
        return nullptr;
    for (auto traffic = spec_.traffic.rbegin(); traffic != spec_.traffic.rend(); ++traffic)
        if ((traffic->ports & (1u << port_)) && now >= traffic->from && now < traffic->until)
            return &*traffic;
    return nullptr;
}

bool RgmiiSource::pending(Ps now) const
{
    return busy() || !explicit_.empty() || active_traffic(now) != nullptr;
}

FrameKind RgmiiSource::draw_kind(Ps now)
{
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    for (const auto &mix : spec_.errors)
        if ((mix.ports & (1u << port_)) && now >= mix.from && now < mix.until &&
            uniform(random_) < mix.fraction)
            return mix.kind;
    return FrameKind::good;
}

int RgmiiSource::draw_length(const Traffic &traffic)
{
    int total = 0;
    for (const auto &choice : traffic.lengths)
        total += choice.weight;
    int pick = std::uniform_int_distribution<int>(0, total - 1)(random_);
    for (const auto &choice : traffic.lengths) {
        if (pick < choice.weight)
            return std::uniform_int_distribution<int>(choice.low, choice.high)(random_);
        pick -= choice.weight;
    }
    return traffic.lengths.back().high;
}

int RgmiiSource::gap_for(const Traffic &traffic, int length) const
{
    if (traffic.load <= 0.0)
        return traffic.gap_bytes;
    double gap = (length + 20) / traffic.load - length - 8;
    return std::max(1, int(std::lround(gap)));
}

SentFrame RgmiiSource::make_frame(int length, FrameKind kind)
{
    SentFrame frame;
    frame.id = next_id_++;
    frame.port = port_;
    frame.kind = kind;
    uint32_t seed = uint32_t(spec_.seed * 2654435761u) ^ uint32_t(frame.id * 40503u + 1);
    frame.bytes = refmodel::build_frame(size_t(length), seed, kind != FrameKind::crc);
    if (kind == FrameKind::abort)
        frame.error_offset = length / 2;
    return frame;
}

bool RgmiiSource::start_next_frame(Ps now)
{
    if (!explicit_.empty() && explicit_.front().at <= now) {
        ExplicitFrame wanted = explicit_.front();
        explicit_.pop_front();
        frame_ = make_frame(wanted.length, wanted.kind);
        frame_.stop_clock_at = wanted.stop_clock_at;
        frame_.preamble_error = wanted.preamble_error;
        frame_.name = wanted.name;
        next_gap_ = 12;
        return true;
    }

    const Traffic *traffic = active_traffic(now);
    if (!traffic)
        return false;

    int length = draw_length(*traffic);
    FrameKind kind = draw_kind(now);
    std::uniform_int_distribution<int> runt(20, 63), oversize(9019, 12000), jabber(24000, 30000);
    if (kind == FrameKind::runt)
        length = runt(random_);
    else if (kind == FrameKind::oversize)
        length = oversize(random_);
    else if (kind == FrameKind::jabber)
        length = jabber(random_);
    frame_ = make_frame(length, kind);
    next_gap_ = gap_for(*traffic, length);
    return true;
}

void RgmiiSource::drive_nibble(RgmiiPins &pins, bool high) const
{
    uint8_t mask = uint8_t(1u << port_);
    bool ctl = high ? (dv_ != er_) : dv_;
    pins.ctl = uint8_t(ctl ? (pins.ctl | mask) : (pins.ctl & ~mask));
    uint32_t nibble = high ? (byte_ >> 4) : (byte_ & 0xF);
    pins.rxd = (pins.rxd & ~(0xFu << (4 * port_))) | (nibble << (4 * port_));
}

void RgmiiSource::fire(Ps now, RgmiiPins &pins)
{
    // Edge times of the clock, which the skew of the data does not move
    Ps rise_time = now - spec_.skew[port_] + period_fs_ / 4000;
    Ps fall_time = now - spec_.skew[port_] + (3 * period_fs_ / 4) / 1000;

    switch (step_) {
    case data_rise: {
        bool stop = now >= stop_at_ ||
                    (mode_ == Mode::frame && position_ == frame_.stop_clock_at);
        if (stop) {
            stopped_ = true;
            stop_time_ = now;
            if (mode_ == Mode::frame) {
                int64_t remaining = int64_t(frame_.bytes.size()) - position_;
                frame_.last_time = now + (remaining * period_fs_ - period_fs_ / 4) / 1000;
                frame_.cut = true;
                frame_.cut_at = position_;
                on_cut_(frame_);
            }
            mode_ = Mode::idle;
            next_ps_ = kNever;
            return;
        }

        dv_ = false;
        er_ = false;
        byte_ = 0;
        if (mode_ == Mode::gap && --gap_left_ <= 0)
            mode_ = Mode::idle;
        else if (mode_ == Mode::idle && start_next_frame(now)) {
            mode_ = Mode::preamble;
            position_ = 0;
            started_++;
        }

        if (mode_ == Mode::preamble) {
            dv_ = true;
            byte_ = position_ < 7 ? 0x55 : 0xD5;
            er_ = position_ == frame_.preamble_error;
            if (position_ == 7) {
                frame_.sfd_time = rise_time;
                mode_ = Mode::frame;
                position_ = 0;
            } else {
                position_++;
            }
        } else if (mode_ == Mode::frame) {
            dv_ = true;
            byte_ = frame_.bytes[size_t(position_)];
            er_ = position_ == frame_.error_offset;
            position_++;
            if (size_t(position_) == frame_.bytes.size()) {
                frame_.last_time = fall_time;
                mode_ = Mode::gap;
                gap_left_ = next_gap_;
                on_end_(frame_);
            }
        }
        if (dv_)
            last_activity_ = now;
        drive_nibble(pins, false);
        break;
    }
    case rise:
        pins.rxc = uint8_t(pins.rxc | (1u << port_));
        break;
    case data_fall:
        drive_nibble(pins, true);
        break;
    case fall:
        pins.rxc = uint8_t(pins.rxc & ~(1u << port_));
        cycle_++;
        break;
    }

    step_ = (step_ + 1) % 4;
    schedule();
}
