#include "counter_shadow.h"

#include "vpi_user.h"

namespace {

constexpr uint32_t kCounterControl = 0x024;
constexpr uint32_t kLoadLow = 0x028;
constexpr uint32_t kLoadHigh = 0x02C;
constexpr uint64_t kBusyCycles = 102;          // [8] from W + 1 to W + 102 for the counter copy
constexpr int kNoCell = 6;
constexpr int kNoDescriptor = 7;
constexpr int kFramesQueued = 0;
constexpr int kBytesQueued = 1;
constexpr int kOverflow = 9;
constexpr int kLostClockEvents = 10;
constexpr int kFlush = 11;

void *handle(const std::string &name)
{
    return vpi_handle_by_name(const_cast<PLI_BYTE8 *>(name.c_str()), nullptr);
}

uint32_t scalar(void *source)
{
    s_vpi_value value;
    value.format = vpiIntVal;
    vpi_get_value(static_cast<vpiHandle>(source), &value);
    return uint32_t(value.value.integer);
}

// Fields of `width` bits, one a port, from a packed vector
void fields(void *source, int width, uint32_t *into)
{
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(static_cast<vpiHandle>(source), &value);
    for (int port = 0; port < CounterShadow::kPorts; port++) {
        uint32_t result = 0;
        for (int bit = 0; bit < width; bit++) {
            int index = port * width + bit;
            uint32_t word = uint32_t(value.value.vector[index / 32].aval);
            result |= ((word >> (index % 32)) & 1u) << bit;
        }
        into[port] = result;
    }
}

} // namespace

std::string CounterShadow::bind(const std::string &scope)
{
    struct {
        const char *name;
        void **target;
    } signals[] = {{"clk", &clk_},
                   {"rst", &rst_},
                   {"event_valid", &event_valid_},
                   {"event_code", &event_code_},
                   {"event_length", &event_length_},
                   {"event_skipped", &event_skipped_},
                   {"flush_frame", &flush_frame_},
                   {"flush_queued", &flush_queued_},
                   {"flush_released", &flush_released_},
                   {"flush_waiting", &flush_waiting_},
                   {"port_down", &port_down_},
                   {"lb_req", &lb_req_},
                   {"lb_we", &lb_we_},
                   {"lb_addr", &lb_addr_},
                   {"lb_wdata", &lb_wdata_}};
    for (auto &signal : signals) {
        std::string name = scope + "." + signal.name;
        *signal.target = handle(name);
        if (!*signal.target)
            return name;
    }
    // With the histograms [8] also covers the sweep, whose length depends on the traffic, so the
    // design's own busy signal tells which writes it ignores.
    busy_signal_ = handle(scope + ".control_busy");
    if (!busy_signal_)
        busy_signal_ = handle(scope + ".counter_busy");
    bound_ = true;
    return "";
}

// Cell-domain inputs change only after a rising edge of the cell clock, so the values seen at
// the falling edge are those that the next rising edge takes.
void CounterShadow::step(Ps now)
{
    if (!bound_)
        return;
    int level = int(scalar(clk_) & 1);
    if (level == clk_level_)
        return;
    if (level == 0)
        capture();
    else if (clk_level_ == 0 && captured_)
        cycle(now);
    clk_level_ = level;
}

void CounterShadow::capture()
{
    Inputs &in = inputs_;
    in.rst = scalar(rst_) & 1;
    in.event_valid = scalar(event_valid_) & 0xFF;
    fields(event_code_, 3, in.event_code);
    fields(event_length_, 14, in.event_length);
    fields(event_skipped_, 6, in.event_skipped);
    in.flush_frame = scalar(flush_frame_) & 0xFF;
    fields(flush_queued_, 10, in.flush_queued);
    fields(flush_released_, 3, in.flush_released);
    in.flush_waiting = scalar(flush_waiting_) & 0xFF;
    in.port_down = scalar(port_down_) & 0xFF;
    in.lb_req = scalar(lb_req_) & 1;
    in.lb_we = scalar(lb_we_) & 1;
    in.lb_addr = scalar(lb_addr_) & 0xFFF;
    in.lb_wdata = scalar(lb_wdata_);
    in.busy = busy_signal_ && (scalar(busy_signal_) & 1);
    captured_ = true;
}

void CounterShadow::cycle(Ps now)
{
    const Inputs &in = inputs_;
    uint64_t cycle = cycles_++;

    // CELL RESET
    if (in.rst) {
        for (auto &port : shadow_)
            port.fill(0);
        for (auto &port : lost_)
            port.fill(0);
        resets_ += !in_reset_;
        in_reset_ = true;
        down_before_ = 0;
        load_value_ = 0;
        busy_ = false;
        late_pending_ = false;
        return;
    }
    in_reset_ = false;

    // EVENTS OF THIS CYCLE
    Values step{};
    for (int port = 0; port < kPorts; port++) {
        auto &count = step[size_t(port)];
        if ((in.event_valid >> port) & 1) {
            uint32_t code = in.event_code[port];
            if (code == 7) {
                count[kFramesQueued] = 1;
                count[kBytesQueued] = in.event_length[port];
            } else {
                count[2 + code] = 1;
            }
        }
        count[kOverflow] = in.event_skipped[port];
        count[kLostClockEvents] = ((in.port_down & ~down_before_) >> port) & 1;
        count[kFlush] = ((in.flush_frame >> port) & 1) + in.flush_queued[port] +
                        in.flush_released[port] + ((in.flush_waiting >> port) & 1);
    }
    down_before_ = in.port_down;

    if (plant_ == "shadow_event" && !planted_ && step[3][kFramesQueued]) {
        step[3][kFramesQueued]++;
        planted_ = true;
    }

    int stepped = 0;
    for (const auto &port : step)
        for (uint64_t count : port)
            stepped += count != 0;
    if (!snapshots_.empty() && snapshots_.back().next_cycle_events < 0)
        snapshots_.back().next_cycle_events = stepped;

    Values before = shadow_;
    for (int port = 0; port < kPorts; port++)
        for (int index = 0; index < kCounters; index++)
            shadow_[size_t(port)][size_t(index)] += step[size_t(port)][size_t(index)];

    if (late_pending_) {
        snapshots_.back().values = shadow_;
        late_pending_ = false;
    }

    // LOCAL BUS WRITES
    if (!(in.lb_req && in.lb_we))
        return;
    if (in.lb_addr == kLoadLow)
        load_value_ = (load_value_ & 0xFFFFFFFF00000000ull) | in.lb_wdata;
    if (in.lb_addr == kLoadHigh)
        load_value_ = (load_value_ & 0xFFFFFFFFull) | uint64_t(in.lb_wdata) << 32;
    if (in.lb_addr != kCounterControl || !(in.lb_wdata & 7))
        return;
    Control control;
    control.cycle = cycle;
    control.time = now;
    control.bits = in.lb_wdata & 7;
    control.resets = resets_;
    control.load_value = load_value_;
    control.since_accepted = cycle - accepted_cycle_;
    for (int port = 0; port < kPorts; port++) {
        const auto &count = shadow_[size_t(port)];
        const auto &overwritten = lost_[size_t(port)];
        control.counted[port] = count[kFramesQueued] + overwritten[kFramesQueued] + count[kNoCell] +
                                overwritten[kNoCell] + count[kNoDescriptor] + overwritten[kNoDescriptor];
    }
    bool ignored = busy_signal_ ? in.busy : busy_ && cycle <= busy_last_;
    control.busy_probe = in.busy;
    if (ignored) {
        ignored_writes_++;
        controls_.push_back(control);
        return;
    }
    control.accepted = true;
    controls_.push_back(control);
    accepted_cycle_ = cycle;
    busy_ = true;
    busy_last_ = cycle + kBusyCycles;
    if (!(in.lb_wdata & 3))
        return;

    if (in.lb_wdata & 1) {
        Snapshot snapshot;
        snapshot.cycle = cycle;
        snapshot.time = now;
        snapshot.values = plant_ == "snapshot_early" ? before : shadow_;
        snapshot.lost = lost_;
        snapshot.load = in.lb_wdata & 2;
        snapshot.write_cycle_events = stepped;
        snapshots_.push_back(snapshot);
        late_pending_ = plant_ == "snapshot_late";
    }
    if (in.lb_wdata & 2) {
        // The load replaces the count from the next cycle on, so this cycle's events are lost.
        if (plant_ == "shadow_load")
            load_value_++;
        for (int port = 0; port < kPorts; port++)
            for (int index = 0; index < kCounters; index++) {
                auto &value = shadow_[size_t(port)][size_t(index)];
                lost_[size_t(port)][size_t(index)] += value - load_value_;
                value = load_value_;
            }
        loads_.push_back({cycle, now, load_value_});
    }
}
