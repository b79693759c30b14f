#include "bench.h"

#include <cstdio>

namespace {

// The histogram sweep can hold [8] for 4,096 cell cycles, about 20 reads over UDP.
constexpr int kCopyPolls = 40;
constexpr int kFramesQueued = 0;
constexpr int kBytesQueued = 1;
constexpr uint64_t kCarry = 1ull << 32;

const char *const kNames[CounterShadow::kCounters] = {
    "FRAMES_QUEUED", "BYTES_QUEUED",  "DROP_CRC",           "DROP_RUNT",
    "DROP_OVERSIZE", "DROP_ABORT",    "DROP_NO_CELL",       "DROP_NO_DESCRIPTOR",
    "DROP_LOST_CLOCK", "DROP_OVERFLOW", "LOST_CLOCK_EVENTS", "DROP_FLUSH"};

uint16_t counter_word(int port, int index, int half)
{
    return uint16_t(reg::port_base + reg::port_stride * port + 8 * index + 4 * half);
}

} // namespace

// SNAPSHOT AND READ
// A snapshot write, polls of COUNTER_CONTROL until [8] is clear, then both words of every counter
// in one READ a port.

void Bench::read_counters(const std::string &label, std::function<void(const CounterRead &)> done,
                          unsigned bits, bool histograms, int ignored_bits, unsigned bins)
{
    auto read = std::make_shared<CounterRead>();
    read->bins = bins;
    read->label = label;
    read->bits = bits;
    read->histograms = histograms && (bits & 1);
    read->ignored_bits = ignored_bits;
    read->done = std::move(done);
    read->seen = shadow_.snapshots().size();
    size_t controls = shadow_.controls().size();
    counters_busy_ = true;
    registers_.write(reg::counter_control, bits, [this, read, controls](const RegisterResult &r) {
        check("COUNTER_CONTROL write acknowledged", !r.hung && !r.error, "(" + read->label + ")");
        size_t writes = shadow_.controls().size() - controls;
        bool accepted = writes == 1 && shadow_.controls()[controls].accepted;
        check("COUNTER_CONTROL write seen once at the cell registers and accepted", accepted,
              "(" + read->label + ", " + std::to_string(writes) + " seen)");
        size_t taken = shadow_.snapshots().size() - read->seen;
        bool snapshot = (read->bits & 1) ? taken == 1 : taken == 0;
        if (read->bits & 1)
            check("snapshot write seen once at the cell registers", snapshot,
                  "(" + read->label + ", " + std::to_string(taken) + " seen)");
        if (r.hung || r.error || !accepted || !snapshot) {
            read->ok = false;
            counters_busy_ = false;
            read->done(*read);
            return;
        }
        read->control = controls;
        read->shadow_index = (read->bits & 1) ? read->seen : SIZE_MAX;
        if (read->ignored_bits == 0) {
            poll_counter_copy(read, 1);
            return;
        }
        // a second write while the first one's sweep runs, which both units must ignore
        size_t before = shadow_.controls().size();
        registers_.write(reg::counter_control, uint32_t(read->ignored_bits), [this, read, before](const RegisterResult &w) {
            check("second COUNTER_CONTROL write acknowledged", !w.hung && !w.error, "(" + read->label + ")");
            bool seen = shadow_.controls().size() == before + 1;
            const auto *second = seen ? &shadow_.controls()[before] : nullptr;
            char detail[192];
            std::snprintf(detail, sizeof detail, "(%s: written %llu cell cycles after the accepted one, %s)",
                          read->label.c_str(), second ? (unsigned long long)second->since_accepted : 0ull,
                          !second ? "not seen" : second->accepted ? "accepted" : "ignored");
            note("second control write %s", detail);
            check("COUNTER_CONTROL write during the histogram sweep ignored", second && !second->accepted,
                  detail);
            check("that write landed after the counter copy, inside the histogram sweep alone",
                  second && second->since_accepted > 102, detail);
            poll_counter_copy(read, 1);
        }, 0, true);
    });
}

void Bench::poll_counter_copy(std::shared_ptr<CounterRead> read, int polls)
{
    registers_.read(reg::counter_control, [this, read, polls](const RegisterResult &r) {
        bool busy = (r.data >> 8) & 1;
        if (!r.hung && !r.error && busy && polls < kCopyPolls) {
            poll_counter_copy(read, polls + 1);
            return;
        }
        char detail[128];
        std::snprintf(detail, sizeof detail, "(%s, COUNTER_CONTROL %08X after %d reads)",
                      read->label.c_str(), r.data, polls);
        check("COUNTER_CONTROL [8] clear and [2:0] zero after a control write",
              !r.hung && !r.error && !busy && (r.data & 7) == 0, detail);
        if (!(read->bits & 1)) {
            counters_busy_ = false;
            read->done(*read);
            return;
        }

        for (int port = 0; port < CounterShadow::kPorts; port++)
            for (int index = 0; index < CounterShadow::kCounters; index++)
                for (int half = 0; half < 2; half++) {
                    read->pending++;
                    registers_.read(counter_word(port, index, half),
                                    [this, read, port, index, half](const RegisterResult &word) {
                        if (word.hung || word.error)
                            read->ok = false;
                        read->values[size_t(port)][size_t(index)] |= uint64_t(word.data) << (32 * half);
                        if (--read->pending > 0)
                            return;
                        check("counter snapshot words read", read->ok, "(" + read->label + ")");
                        if (read->histograms) {
                            read_histograms(read);
                            return;
                        }
                        counters_busy_ = false;
                        read->done(*read);
                    });
                }
    });
}

// The copy must equal the shadow at the write cycle exactly, both words of every counter.
bool Bench::judge_counter_snapshot(const CounterRead &read)
{
    if (!read.ok || read.shadow_index >= shadow_.snapshots().size())
        return false;
    const auto &shadow = shadow_.snapshots()[read.shadow_index];
    int wrong = 0;
    std::string first;
    for (int port = 0; port < CounterShadow::kPorts; port++)
        for (int index = 0; index < CounterShadow::kCounters; index++) {
            uint64_t value = read.values[size_t(port)][size_t(index)];
            uint64_t expected = shadow.values[size_t(port)][size_t(index)];
            if (value == expected)
                continue;
            if (wrong++ < 3) {
                char text[160];
                std::snprintf(text, sizeof text, "%sport %d %s %llu, shadow %llu", first.empty() ? "" : "; ",
                              port, kNames[index], (unsigned long long)value,
                              (unsigned long long)expected);
                first += text;
            }
        }
    snapshots_write_edge_ += shadow.write_cycle_events > 0;
    snapshots_next_edge_ += shadow.next_cycle_events > 0;
    char detail[640];
    std::snprintf(detail, sizeof detail,
                  "(%s written in cell cycle %llu, %d counters stepped in that cycle and %d in the "
                  "next; %d of 96 differ%s%s)",
                  read.label.c_str(), (unsigned long long)shadow.cycle, shadow.write_cycle_events,
                  shadow.next_cycle_events, wrong, wrong ? ": " : "", first.c_str());
    note("counter %s", detail);
    check("counter snapshot equals the shadow at its write cycle", wrong == 0, detail);
    return wrong == 0;
}

// LOAD
// COUNTER_LOAD_LOW and COUNTER_LOAD_HIGH, then COUNTER_CONTROL [1]. The shadow must see the load
// with the value written.
void Bench::load_counters(CaseEvent event)
{
    uint64_t value = std::stoull(event.args[0], nullptr, 0);
    counters_busy_ = true;
    size_t seen = shadow_.loads().size();
    auto acknowledged = [this](const RegisterResult &r) {
        check("counter load register write acknowledged", !r.hung && !r.error);
    };
    registers_.write(reg::counter_load_low, uint32_t(value), acknowledged);
    registers_.write(reg::counter_load_high, uint32_t(value >> 32), acknowledged);
    registers_.write(reg::counter_control, 2, [this, value, seen](const RegisterResult &r) {
        counters_busy_ = false;
        bool taken = !r.hung && !r.error && shadow_.loads().size() == seen + 1 &&
                     shadow_.loads().back().value == value;
        char detail[128];
        std::snprintf(detail, sizeof detail, "(load %016llX, %zu loads seen)",
                      (unsigned long long)value, shadow_.loads().size() - seen);
        note("counter load %s", detail);
        check("counter load reaches the cell registers with its value", taken, detail);
    });
}

// END OF RUN
// The final copy is judged against the shadow, and the events lost to loads are added back for
// the comparison with the reference model.
void Bench::final_counters(const CounterRead &read)
{
    judge_counter_snapshot(read);
    if (!read.ok)
        return;
    const auto &shadow = shadow_.snapshots()[read.shadow_index];
    int too_wide = 0;
    for (int port = 0; port < CounterShadow::kPorts; port++)
        for (int index = 0; index < CounterShadow::kCounters; index++) {
            uint64_t value = read.values[size_t(port)][size_t(index)];
            final_raw_[port][index] = value;
            final_counters_[port][index] = value + shadow.lost[size_t(port)][size_t(index)];
            too_wide += sizeof(refmodel::PortCounters{}.value[0]) < 8 &&
                        final_counters_[port][index] >= kCarry;
        }
    check("final counts within the reference model's counter width", too_wide == 0,
          "(" + std::to_string(too_wide) + " counters)");
    note("counter shadow: %llu cell cycles, %llu cell resets, %llu control writes ignored",
         (unsigned long long)shadow_.cycles(), (unsigned long long)shadow_.resets(),
         (unsigned long long)shadow_.ignored_writes());

    if (shadow_.loads().empty())
        return;
    for (int port = 0; port < CounterShadow::kPorts; port++)
        note("port %d as read: FRAMES_QUEUED %016llX, BYTES_QUEUED %016llX", port,
             (unsigned long long)final_raw_[port][kFramesQueued],
             (unsigned long long)final_raw_[port][kBytesQueued]);
}

void Bench::judge_counter_edges()
{
    if (spec_.carry_ports > 0) {
        int carried = 0;
        for (int port = 0; port < CounterShadow::kPorts; port++)
            carried += final_raw_[port][kFramesQueued] >= kCarry &&
                       final_raw_[port][kBytesQueued] >= kCarry;
        char detail[96];
        std::snprintf(detail, sizeof detail, "(%d ports, at least %d expected)", carried,
                      spec_.carry_ports);
        check("FRAMES_QUEUED and BYTES_QUEUED carried past bit 31", carried >= spec_.carry_ports,
              detail);
    }
    if (spec_.snapshot_edges > 0) {
        char detail[128];
        std::snprintf(detail, sizeof detail,
                      "(%d snapshots with an event in the write cycle, %d in the next, at least %d "
                      "of each expected)",
                      snapshots_write_edge_, snapshots_next_edge_, spec_.snapshot_edges);
        check("snapshot cycle met by events on both sides",
              snapshots_write_edge_ >= spec_.snapshot_edges &&
                  snapshots_next_edge_ >= spec_.snapshot_edges,
              detail);
    }
}
