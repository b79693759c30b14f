#include "mgmt_pins.h"

#include "refmodel.h"

#include <cmath>

namespace {

constexpr int kGapBytes = 12;
constexpr Ps kMinGap = 96 * kPsPerNs;
constexpr size_t kMinFrame = 64;

} // namespace

// RECEIVE PINS

MgmtReceiveDriver::MgmtReceiveDriver(double ppm, Ps phase, Hook on_end)
    : on_end_(std::move(on_end))
{
    period_fs_ = int64_t(std::llround(8.0e6 / (1.0 + ppm * 1e-6)));
    origin_fs_ = phase * 1000;
    schedule();
}

void MgmtReceiveDriver::schedule()
{
    int64_t fs = origin_fs_ + cycle_ * period_fs_ + step_ * period_fs_ / 4;
    next_ps_ = (fs + 500) / 1000;
}

void MgmtReceiveDriver::start_clock(Ps at)
{
    if (!stopped_)
        return;
    stopped_ = false;
    stop_at_ = kNever;
    origin_fs_ = at * 1000;
    cycle_ = 0;
    step_ = data_rise;
    mode_ = Mode::gap;
    gap_left_ = kGapBytes;
    schedule();
}

void MgmtReceiveDriver::fire(Ps now)
{
    switch (step_) {
    case data_rise: {
        bool stop = now >= stop_at_ || (mode_ == Mode::frame && position_ == frame_.stop_clock_at);
        if (stop) {
            stopped_ = true;
            if (sending()) {
                frame_.cut = true;
                frame_.end_time = now;
                on_end_(frame_);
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
        if (mode_ == Mode::idle && !queue_.empty() && queue_.front().not_before <= now) {
            frame_ = std::move(queue_.front());
            queue_.pop_front();
            mode_ = frame_.preamble > 0 ? Mode::preamble : Mode::frame;
            position_ = 0;
        }

        if (mode_ == Mode::preamble) {
            dv_ = true;
            byte_ = position_ < frame_.preamble ? 0x55 : 0xD5;
            er_ = position_ == frame_.preamble_error;
            if (position_ == frame_.preamble) {
                frame_.sfd_time = now + period_fs_ / 4000;
                mode_ = Mode::frame;
                position_ = 0;
            } else {
                position_++;
            }
        } else if (mode_ == Mode::frame) {
            dv_ = true;
            byte_ = frame_.bytes[size_t(position_)];
            er_ = position_ == frame_.error_at;
            position_++;
            if (size_t(position_) == frame_.bytes.size()) {
                frame_.end_time = now + (3 * period_fs_ / 4) / 1000;
                mode_ = Mode::gap;
                gap_left_ = kGapBytes;
                on_end_(frame_);
            }
        }
        pins_.ctl = dv_;
        pins_.rxd = byte_ & 0xF;
        break;
    }
    case rise:
        pins_.rxc = 1;
        break;
    case data_fall:
        pins_.ctl = dv_ != er_;
        pins_.rxd = byte_ >> 4;
        break;
    case fall:
        pins_.rxc = 0;
        cycle_++;
        break;
    }

    step_ = (step_ + 1) % 4;
    schedule();
}

// TRANSMIT PINS

void MgmtTransmitDecoder::observe(Ps now, bool txc, bool tx_ctl, uint8_t txd)
{
    txd &= 0xF;
    if (!seen_) {
        seen_ = true;
        txc_ = txc;
        ctl_ = tx_ctl;
        txd_ = txd;
        return;
    }
    bool edge = txc != txc_;
    if (!edge && (tx_ctl != ctl_ || txd != txd_) && enabled_)
        moved_ = true;
    txc_ = txc;
    ctl_ = tx_ctl;
    txd_ = txd;
    if (!edge)
        return;

    if (txc) {
        rise_enable_ = tx_ctl;
        rise_nibble_ = txd;
        if (rise_enable_ && !enabled_) {
            enabled_ = true;
            error_ = false;
            moved_ = false;
            start_ = now;
            raw_.clear();
        } else if (!rise_enable_ && enabled_) {
            finish(now);
        }
        return;
    }

    if (enabled_) {
        if (tx_ctl != rise_enable_)
            error_ = true;
        raw_.push_back(uint8_t(rise_nibble_ | txd << 4));
    }
}

void MgmtTransmitDecoder::finish(Ps now)
{
    enabled_ = false;
    frames_++;
    MgmtFrameIn frame;
    frame.start = start_;
    frame.end = now;

    std::string plant = plant_;
    plant_.clear();
    if (plant == "preamble" && !raw_.empty())
        raw_.erase(raw_.begin());
    if (plant == "sfd" && raw_.size() > 7)
        raw_[7] = 0x55;
    if (plant == "short" && raw_.size() > 58)
        raw_.resize(58);
    if (plant == "tx_er")
        error_ = true;
    if (plant == "gap")
        last_end_ = start_ - 50 * kPsPerNs;
    size_t preamble = 0;
    while (preamble < raw_.size() && raw_[preamble] == 0x55)
        preamble++;
    if (preamble != 7)
        frame.faults.push_back(std::to_string(preamble) + " preamble bytes, 7 expected");
    if (preamble >= raw_.size() || raw_[preamble] != 0xD5) {
        frame.faults.push_back("no SFD after the preamble");
    } else {
        frame.bytes.assign(raw_.begin() + long(preamble) + 1, raw_.end());
    }
    if (plant == "fcs" && !frame.bytes.empty())
        frame.bytes.back() ^= 0x40;
    if (frame.bytes.size() >= 4 && !refmodel::fcs_good(frame.bytes))
        frame.faults.push_back("bad FCS");
    if (!frame.bytes.empty() && frame.bytes.size() < kMinFrame)
        frame.faults.push_back(std::to_string(frame.bytes.size()) + "-byte frame, below 64");
    if (error_)
        frame.faults.push_back("TX_ER asserted inside the frame");
    if (moved_)
        frame.faults.push_back("TXD or TX_CTL moved between TXC edges");
    if (start_ - last_end_ < kMinGap)
        frame.faults.push_back("gap of " + std::to_string((start_ - last_end_) / kPsPerNs) +
                               " ns before the frame, 96 ns at least");
    last_end_ = now;
    on_frame_(frame);
}
