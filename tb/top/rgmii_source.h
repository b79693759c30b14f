#pragma once

#include "case_file.h"

#include <cstdint>
#include <deque>
#include <functional>
#include <random>
#include <vector>

struct SentFrame {
    int id = 0;
    int port = 0;
    FrameKind kind = FrameKind::good;
    std::vector<uint8_t> bytes;     // after the SFD, FCS included, as planned
    int error_offset = -1;          // byte sent with RX_ER
    int preamble_error = -1;        // preamble or SFD byte sent with RX_ER, 7 the SFD
    int stop_clock_at = -1;
    std::string name;
    Ps sfd_time = kNever;           // rising edge carrying the SFD
    Ps last_time = kNever;          // falling edge carrying the last byte
    bool cut = false;               // the clock stopped inside the frame
    int cut_at = -1;                // frame byte before which it stopped, the rising edges after the SFD
};

struct RgmiiPins {
    uint8_t rxc = 0;
    uint8_t ctl = 0;
    uint32_t rxd = 0;
};

// Drives one capture port: a clock with its own ppm and phase, data centred between edges unless
// the case skews it.
class RgmiiSource {
  public:
    using FrameHook = std::function<void(const SentFrame &)>;

    RgmiiSource(int port, const CaseSpec &spec, FrameHook on_end, FrameHook on_cut);

    Ps next_time() const { return next_ps_; }
    void fire(Ps now, RgmiiPins &pins);

    void stop_clock(Ps at) { stop_at_ = at; }
    void start_clock(Ps at);
    bool stopped() const { return stopped_; }
    bool busy() const { return mode_ == Mode::preamble || mode_ == Mode::frame; }
    bool pending(Ps now) const;
    Ps stop_time() const { return stop_time_; }
    Ps last_activity() const { return last_activity_; }
    int frames_started() const { return started_; }
    const SentFrame *current() const { return busy() ? &frame_ : nullptr; }

  private:
    enum class Mode { idle, preamble, frame, gap };
    enum Step { data_rise, rise, data_fall, fall };

    void schedule();
    bool start_next_frame(Ps now);
    SentFrame make_frame(int length, FrameKind kind);
    FrameKind draw_kind(Ps now);
    int draw_length(const Traffic &traffic);
    int gap_for(const Traffic &traffic, int length) const;
    const Traffic *active_traffic(Ps now) const;
    void drive_nibble(RgmiiPins &pins, bool high) const;

    int port_;
    const CaseSpec &spec_;
    FrameHook on_end_;
    FrameHook on_cut_;
    std::mt19937_64 random_;

    int64_t period_fs_;
    int64_t origin_fs_;
    int64_t cycle_ = 0;
    int step_ = data_rise;
    Ps next_ps_ = 0;
    Ps stop_at_ = kNever;
    Ps stop_time_ = kNever;
    Ps last_activity_ = 0;
    bool stopped_ = false;
    bool level_ = false;

    Mode mode_ = Mode::idle;
    int position_ = 0;
    int gap_left_ = 0;
    int next_gap_ = 12;
    bool dv_ = false;
    bool er_ = false;
    uint8_t byte_ = 0;
    SentFrame frame_;
    std::deque<ExplicitFrame> explicit_;
    int started_ = 0;
    static int next_id_;
};
