#include "bench.h"

#include <algorithm>
#include <cstdio>
#include <memory>

namespace {

constexpr int kDelayPolls = 100;
constexpr Ps kDelayPollGap = 1 * kPsPerUs;
constexpr int kCounterCount = 12;

uint64_t to_ns(Ps time) { return uint64_t(std::max<Ps>(0, time) / kPsPerNs); }

uint16_t rx_delay_register(int port)
{
    return uint16_t(port == 8 ? 0x0060 : 0x0040 + 4 * port);
}

// COUNTER_CONTROL and the snapshot copy of the port counters, low word first
constexpr uint16_t kCounterControl = reg::counter_control;
// [8] also covers the histogram sweep, up to 45.5 us, and a read over UDP takes about 5 us
constexpr int kCopyPolls = 40;

uint16_t counter_word(int port, int index, int half)
{
    return uint16_t(reg::port_base + reg::port_stride * port + 8 * index + 4 * half);
}

} // namespace

int rx_delay_arguments(const std::string &action)
{
    if (action == "delay_tap" || action == "delay_window")
        return 3;
    if (action == "delay_move")
        return 2;
    if (action == "delay_end")
        return 1;
    return -1;
}

// EVENTS
// A window runs from the moment a port's delay has settled until the next delay event of that
// port. One counter snapshot at the event closes the old window and is the base of the new one,
// so the port must be idle from the event until the new window opens. Every frame started inside
// a window then belongs to it.
bool Bench::delay_event(const CaseEvent &event)
{
    if (rx_delay_arguments(event.action) < 0)
        return false;

    int port = std::stoi(event.args[0]);
    if (port < 0 || port > 7) {
        check("receive delay event names a capture port", false, "(port " + event.args[0] + ")");
        return true;
    }
    if (event.action == "delay_move") {
        delay_move(port, std::stoi(event.args[1]));
        return true;
    }

    bool end = event.action == "delay_end";
    int tap = end ? 0 : std::stoi(event.args[1]);
    std::string kind = end ? "inside" : event.args[2];
    if ((kind != "inside" && kind != "outside") || tap < 0 || tap > 127) {
        check("receive delay event has a tap and inside or outside", false,
              "(line " + std::to_string(event.line) + ")");
        return true;
    }

    DelayWindow &window = delay_windows_[port];
    DelayWindow closing = window;
    closing.closed = now_;
    closing.frames = sources_[size_t(port)]->frames_started() - window.started;
    closing.idle = !sources_[size_t(port)]->busy();
    window.open = -1;
    window.event_started = sources_[size_t(port)]->frames_started();
    window.next_tap = tap;
    window.next_inside = kind == "inside";
    if (closing.open >= 0 && !closing.inside && model_)
        model_->uncertain(unsigned(port), to_ns(closing.open), to_ns(closing.closed));

    bool write = event.action == "delay_tap";
    delay_counters(port, [this, port, closing, end, write, tap](const uint64_t *counters) {
        if (closing.open >= 0)
            delay_judge(port, closing, counters);
        if (end)
            return;
        std::copy(counters, counters + kCounterCount, delay_windows_[port].counters);
        if (!write) {
            delay_poll(port, true, 0);
            return;
        }
        uint16_t address = options_.plant == "delay_write" ? reg::scratch : rx_delay_register(port);
        if (options_.plant == "delay_write")
            note("plant: the RX_DELAY write of port %d goes to SCRATCH", port);
        registers_.write(address, uint32_t(tap), [this, port](const RegisterResult &r) {
            check("RX_DELAY write acknowledged", !r.hung && !r.error, "(port " + std::to_string(port) + ")");
            delay_poll(port, false, 0);
        });
    });
    return true;
}

// A move while frames arrive, between taps inside the eye. The model stays exact, so a frame
// that a step corrupts fails the run. No window may be open, since its count would mix in the move.
void Bench::delay_move(int port, int tap)
{
    check("no delay window open during a move under traffic", delay_windows_[port].open < 0,
          "(port " + std::to_string(port) + ")");
    int started = sources_[size_t(port)]->frames_started();
    bool busy = sources_[size_t(port)]->busy();
    registers_.write(rx_delay_register(port), uint32_t(tap), [this, port, tap, started, busy](const RegisterResult &w) {
        check("RX_DELAY write acknowledged", !w.hung && !w.error, "(port " + std::to_string(port) + ")");
        delay_move_poll(port, tap, started, busy, w.issued, 0);
    });
}

void Bench::delay_move_poll(int port, int tap, int started, bool busy, Ps issued, int polls)
{
    registers_.read(rx_delay_register(port), [this, port, tap, started, busy, issued, polls](const RegisterResult &r) {
        bool moving = (r.data >> 16) & 1;
        if (!r.hung && !r.error && moving && polls < kDelayPolls) {
            delay_move_poll(port, tap, started, busy, issued, polls + 1);
            return;
        }
        int frames = sources_[size_t(port)]->frames_started() - started;
        char detail[192];
        std::snprintf(detail, sizeof detail,
                      "(port %d read %08X, moved from %.3f to %.3f us, %d frames started, one in "
                      "progress at the write: %s)",
                      port, r.data, double(issued) / kPsPerUs, double(r.answered) / kPsPerUs, frames,
                      busy ? "yes" : "no");
        note("receive delay moved under traffic %s", detail);
        check("RX_DELAY settles at the written tap under traffic",
              !r.hung && !r.error && !moving && (r.data & 0x7F) == unsigned(tap) &&
                  ((r.data >> 8) & 0x7F) == unsigned(tap),
              detail);
        check("frames arrive while the delay moves", frames > 0 || busy, detail);
    }, kDelayPollGap);
}

// Reads RX_DELAY until [16] is 0, then checks the target and the tap in use.
void Bench::delay_poll(int port, bool unchanged, int polls)
{
    registers_.read(rx_delay_register(port), [this, port, unchanged, polls](const RegisterResult &r) {
        DelayWindow &window = delay_windows_[port];
        bool moving = (r.data >> 16) & 1;
        if (!r.hung && !r.error && moving && polls < kDelayPolls) {
            delay_poll(port, unchanged, polls + 1);
            return;
        }
        unsigned target = r.data & 0x7F;
        unsigned in_use = (r.data >> 8) & 0x7F;
        char detail[128];
        std::snprintf(detail, sizeof detail, "(port %d read %08X after %d polls, tap %d expected)",
                      port, r.data, polls, window.next_tap);
        check(unchanged ? "RX_DELAY holds the expected tap" : "RX_DELAY settles at the written tap",
              !r.hung && !r.error && !moving && target == unsigned(window.next_tap) &&
                  in_use == unsigned(window.next_tap),
              detail);
        note("port %d receive delay at tap %u after %d polls, window %s", port, in_use, polls,
             window.next_inside ? "inside" : "outside");
        auto &source = *sources_[size_t(port)];
        check("port idle while its delay moves",
              source.frames_started() == window.event_started && !source.busy(),
              "(port " + std::to_string(port) + ")");
        window.open = now_;
        window.tap = window.next_tap;
        window.inside = window.next_inside;
        window.started = source.frames_started();
    }, kDelayPollGap);
}

// Takes a counter snapshot, waits for the copy and reads both words of the port's twelve counters.
// read_counters reads every port, which takes longer than the idle gaps of the case allow.
void Bench::delay_counters(int port, std::function<void(const uint64_t *)> done)
{
    registers_.write(kCounterControl, 1, [this, port, done](const RegisterResult &r) {
        check("COUNTER_CONTROL snapshot write acknowledged", !r.hung && !r.error,
              "(port " + std::to_string(port) + ")");
        delay_copy_poll(port, done, 0);
    });
}

void Bench::delay_copy_poll(int port, std::function<void(const uint64_t *)> done, int polls)
{
    registers_.read(kCounterControl, [this, port, done, polls](const RegisterResult &r) {
        bool copying = (r.data >> 8) & 1;
        if (!r.hung && !r.error && copying && polls < kCopyPolls) {
            delay_copy_poll(port, done, polls + 1);
            return;
        }
        check("counter snapshot copied", !r.hung && !r.error && !copying,
              "(port " + std::to_string(port) + ", " + std::to_string(polls) + " polls)");

        auto values = std::make_shared<std::vector<uint64_t>>(kCounterCount, 0);
        auto left = std::make_shared<int>(2 * kCounterCount);
        for (int index = 0; index < kCounterCount; index++)
            for (int half = 0; half < 2; half++)
                registers_.read(counter_word(port, index, half),
                                [this, port, index, half, values, left, done](const RegisterResult &word) {
                    check("port counter read", !word.hung && !word.error, "(port " + std::to_string(port) + ")");
                    (*values)[size_t(index)] |= uint64_t(word.data) << (32 * half);
                    if (--*left == 0)
                        done(values->data());
                });
    });
}

// JUDGEMENT
// Inside the window every frame is queued and none is dropped. Outside it no frame is queued,
// each is lost to DROP_CRC or uncounted when the SFD is not found, and the model takes them as
// uncertain.
void Bench::delay_judge(int port, const DelayWindow &window, const uint64_t *after)
{
    auto delta = [&](int index) { return after[index] - window.counters[index]; };
    uint64_t queued = delta(0);
    uint64_t crc = delta(2);
    uint64_t other = 0;
    for (int index = 3; index < kCounterCount; index++)
        if (index != 10)
            other += delta(index);
    char detail[192];
    std::snprintf(detail, sizeof detail,
                  "(port %d tap %d, %.1f to %.1f us: %d frames, FRAMES_QUEUED +%llu, DROP_CRC +%llu, "
                  "other drops +%llu)",
                  port, window.tap, double(window.open) / kPsPerUs, double(window.closed) / kPsPerUs,
                  window.frames, (unsigned long long)queued, (unsigned long long)crc,
                  (unsigned long long)other);
    note("receive delay window %s %s", window.inside ? "inside" : "outside", detail);
    check("port idle when its delay window closes", window.idle, detail);
    check("frames sent in every delay window", window.frames > 0, detail);
    if (window.inside)
        check("inside the window every frame queued and none dropped",
              queued == uint64_t(window.frames) && crc == 0 && other == 0, detail);
    else
        check("outside the window no frame queued, each lost to DROP_CRC or uncounted",
              queued == 0 && crc + other <= uint64_t(window.frames), detail);
}

void Bench::delay_windows_closed()
{
    for (int port = 0; port < 8; port++)
        if (delay_windows_[port].open >= 0)
            check("every receive delay window closed by delay_end", false,
                  "(port " + std::to_string(port) + ")");
}
