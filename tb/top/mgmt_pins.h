#pragma once

#include "case_file.h"

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

struct MgmtReceivePins {
    uint8_t rxc = 0;
    uint8_t ctl = 0;
    uint8_t rxd = 0;
};

struct MgmtFrameOut {
    int id = 0;
    std::vector<uint8_t> bytes;     // after the SFD, FCS included
    int preamble = 7;               // 8'h55 bytes before the SFD
    int error_at = -1;              // byte sent with RX_ER
    int preamble_error = -1;        // preamble or SFD byte sent with RX_ER, the SFD at `preamble`
    int stop_clock_at = -1;         // the clock stops before this byte
    Ps not_before = 0;              // preamble starts on the first clock at or after this
    Ps sfd_time = kNever;
    Ps end_time = kNever;
    bool cut = false;
};

// Drives the management receive pins: its own clock with ppm and phase, RX_CTL and RXD double
// data rate, centred between the edges as a PHY with its receive delay on.
class MgmtReceiveDriver {
  public:
    using Hook = std::function<void(const MgmtFrameOut &)>;

    MgmtReceiveDriver(double ppm, Ps phase, Hook on_end);

    void send(MgmtFrameOut frame) { queue_.push_back(std::move(frame)); }
    bool idle() const { return queue_.empty() && mode_ == Mode::idle; }
    bool sending() const { return mode_ == Mode::preamble || mode_ == Mode::frame; }
    const MgmtFrameOut *current() const { return sending() ? &frame_ : nullptr; }
    int position() const { return position_; }

    Ps next_time() const { return next_ps_; }
    void fire(Ps now);
    const MgmtReceivePins &pins() const { return pins_; }

    void stop_clock(Ps at) { stop_at_ = at; }
    void start_clock(Ps at);
    bool stopped() const { return stopped_; }
    Ps period() const { return Ps(period_fs_ / 1000); }

  private:
    enum class Mode { idle, preamble, frame, gap };
    enum Step { data_rise, rise, data_fall, fall };

    void schedule();

    Hook on_end_;
    int64_t period_fs_;
    int64_t origin_fs_;
    int64_t cycle_ = 0;
    int step_ = data_rise;
    Ps next_ps_ = 0;
    Ps stop_at_ = kNever;
    bool stopped_ = false;

    Mode mode_ = Mode::idle;
    int position_ = 0;
    int gap_left_ = 0;
    bool dv_ = false;
    bool er_ = false;
    uint8_t byte_ = 0;
    MgmtFrameOut frame_;
    std::deque<MgmtFrameOut> queue_;
    MgmtReceivePins pins_;
};

struct MgmtFrameIn {
    std::vector<uint8_t> bytes;     // after the SFD, FCS included
    Ps start = 0;                   // TX_EN rise
    Ps end = 0;                     // TX_EN fall
    std::vector<std::string> faults;
};

// Decodes the management transmit pins. TXC is forwarded edge-aligned on ref_clk, so each half
// is taken as the pins stand after the TXC edge that opens it, and data must not move between
// TXC edges.
class MgmtTransmitDecoder {
  public:
    using Hook = std::function<void(const MgmtFrameIn &)>;

    explicit MgmtTransmitDecoder(Hook on_frame) : on_frame_(std::move(on_frame)) {}
    // A fault applied to the next frame decoded: preamble, fcs, gap, short, tx_er or sfd.
    void plant(const std::string &kind) { plant_ = kind; }

    void observe(Ps now, bool txc, bool tx_ctl, uint8_t txd);
    uint64_t frames() const { return frames_; }
    bool busy() const { return enabled_; }
    Ps last_end() const { return last_end_; }

  private:
    void finish(Ps now);

    Hook on_frame_;
    bool seen_ = false;
    bool txc_ = false;
    bool ctl_ = false;
    uint8_t txd_ = 0;
    bool rise_enable_ = false;
    uint8_t rise_nibble_ = 0;
    bool enabled_ = false;
    bool error_ = false;
    bool moved_ = false;
    Ps start_ = 0;
    Ps last_end_ = -kNever;
    std::vector<uint8_t> raw_;
    uint64_t frames_ = 0;
    std::string plant_;
};
