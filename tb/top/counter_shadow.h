#pragma once

#include "case_file.h"

#include <array>
#include <cstdint>
#include <string>
#include <vector>

// Shadow of the 96 port counters, counted from the event inputs of cell_regs in every cell cycle
// and following the COUNTER_CONTROL writes that reach its local bus.
class CounterShadow {
  public:
    static constexpr int kPorts = 8;
    static constexpr int kCounters = 12;
    using Values = std::array<std::array<uint64_t, kCounters>, kPorts>;

    struct Snapshot {
        uint64_t cycle = 0;             // cell cycle of the write's lb_req
        Ps time = 0;
        Values values{};                // the shadow as the copy must hold it
        Values lost{};                  // events overwritten by loads since the cell reset
        bool load = false;
        int write_cycle_events = 0;     // counters stepped by events in the write cycle
        int next_cycle_events = -1;     // and in the cycle after, once it has passed
    };

    struct Load {
        uint64_t cycle = 0;
        Ps time = 0;
        uint64_t value = 0;
    };

    // Every COUNTER_CONTROL write with [2:0] set, accepted or ignored
    struct Control {
        uint64_t cycle = 0;
        Ps time = 0;
        unsigned bits = 0;
        bool accepted = false;
        uint64_t resets = 0;            // cell resets before the write
        bool busy_probe = false;        // ignored by the design's own busy signal
        uint64_t since_accepted = 0;    // cycles after the latest accepted write
        uint64_t load_value = 0;
        // FRAMES_QUEUED, DROP_NO_CELL and DROP_NO_DESCRIPTOR events of each port from the cell
        // reset up to and including the write cycle, loads added back
        uint64_t counted[kPorts] = {};
    };

    // Binds the inputs of cell_regs at `scope`; returns the first one missing, or "".
    std::string bind(const std::string &scope);
    void set_plant(const std::string &plant) { plant_ = plant; }

    // Called after every evaluation of the model.
    void step(Ps now);

    const std::vector<Snapshot> &snapshots() const { return snapshots_; }
    const std::vector<Load> &loads() const { return loads_; }
    const std::vector<Control> &controls() const { return controls_; }
    uint64_t cycles() const { return cycles_; }
    uint64_t ignored_writes() const { return ignored_writes_; }
    uint64_t resets() const { return resets_; }

  private:
    struct Inputs {
        bool rst = false;
        uint32_t event_valid = 0;
        uint32_t event_code[kPorts] = {};
        uint32_t event_length[kPorts] = {};
        uint32_t event_skipped[kPorts] = {};
        uint32_t flush_frame = 0;
        uint32_t flush_queued[kPorts] = {};
        uint32_t flush_released[kPorts] = {};
        uint32_t flush_waiting = 0;
        uint32_t port_down = 0;
        bool lb_req = false;
        bool lb_we = false;
        uint32_t lb_addr = 0;
        uint32_t lb_wdata = 0;
        bool busy = false;
    };

    void capture();
    void cycle(Ps now);

    void *clk_ = nullptr;
    void *rst_ = nullptr;
    void *event_valid_ = nullptr;
    void *event_code_ = nullptr;
    void *event_length_ = nullptr;
    void *event_skipped_ = nullptr;
    void *flush_frame_ = nullptr;
    void *flush_queued_ = nullptr;
    void *flush_released_ = nullptr;
    void *flush_waiting_ = nullptr;
    void *port_down_ = nullptr;
    void *lb_req_ = nullptr;
    void *lb_we_ = nullptr;
    void *lb_addr_ = nullptr;
    void *lb_wdata_ = nullptr;
    void *busy_signal_ = nullptr;       // [8] as the cell registers build it, where present
    bool bound_ = false;

    std::string plant_;
    int clk_level_ = -1;
    bool captured_ = false;
    Inputs inputs_;

    Values shadow_{};
    Values lost_{};
    uint32_t down_before_ = 0;
    uint64_t load_value_ = 0;
    uint64_t cycles_ = 0;
    uint64_t busy_last_ = 0;            // last cycle of [8] after an accepted control write
    bool busy_ = false;
    bool in_reset_ = false;
    bool late_pending_ = false;
    bool planted_ = false;
    uint64_t ignored_writes_ = 0;
    uint64_t resets_ = 0;
    std::vector<Snapshot> snapshots_;
    std::vector<Load> loads_;
    std::vector<Control> controls_;
    uint64_t accepted_cycle_ = 0;
};
