#include "Vtime_base.h"
#include "verilated.h"

#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

namespace {

// REGISTERS
constexpr uint32_t kPpsStatus = 0x020;
constexpr uint32_t kPpsError = 0x024;
constexpr uint32_t kTimeIncrement = 0x018;

constexpr double kSecond = 1.0e9;   // ns
constexpr int64_t kBound = 16;            // the specification's stamp bound, ns

struct Settings {
    double ppm = 50.0;
    double phase_ns = 0.6e9;              // first edge finds the time base 0.4 s behind
    double width_ns = 100.0e6;
    double lock_limit_s = 40.0;           // from the first edge, the specification's lock time
    double hold_s = 5.0;                  // judged after lock
    uint64_t least_cycles = 625000000;
};

struct Check {
    std::string name;
    uint64_t runs = 0;
    uint64_t misses = 0;
    std::string first;
};

std::vector<Check> checks;

int add_check(const char *name)
{
    checks.push_back(Check{name});
    return int(checks.size()) - 1;
}

void note(int id, bool ok, const std::string &what)
{
    Check &check = checks[size_t(id)];
    check.runs++;
    if (ok)
        return;
    if (check.misses++ == 0)
        check.first = what;
}

double option(int argc, char **argv, const char *name, double fallback)
{
    size_t length = std::strlen(name);
    for (int i = 1; i < argc; i++)
        if (argv[i][0] == '+' && std::strncmp(argv[i] + 1, name, length) == 0 &&
            argv[i][length + 1] == '=')
            return std::atof(argv[i] + length + 2);
    return fallback;
}

} // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    Settings settings;
    settings.ppm = option(argc, argv, "ppm", settings.ppm);
    settings.phase_ns = option(argc, argv, "phase_ns", settings.phase_ns);
    settings.width_ns = option(argc, argv, "width_ns", settings.width_ns);
    settings.lock_limit_s = option(argc, argv, "lock_limit_s", settings.lock_limit_s);
    settings.hold_s = option(argc, argv, "hold_s", settings.hold_s);

    const int c_lock = add_check("lock within the limit after the first edge");
    const int c_held = add_check("lock held at every edge after lock");
    const int c_edge = add_check("time against true time at every PPS edge after lock, +/-16 ns");
    const int c_between = add_check("time against true time every cycle after lock, +/-16 ns");
    const int c_pps_error = add_check("PPS_ERROR after lock within +/-16 ns");
    const int c_forward = add_check("time never goes back");
    const int c_length = add_check("run length, cycles and seconds after lock");

    auto started = std::chrono::steady_clock::now();
    Vtime_base dut;
    const double period = 8.0 / (1.0 + (double)settings.ppm * 1.0e-6);
    std::printf("ref_clk %+.1f ppm, period %.9f ns, PPS edge at %.3f ns past each true second, "
                "high for %.0f ns\n", settings.ppm, period, settings.phase_ns, settings.width_ns);

    // Reset for eight cycles
    dut.ref_clk = 0;
    dut.ref_rst = 1;
    dut.pps_in = 0;
    dut.lb_req = 0;
    dut.lb_we = 0;
    dut.lb_addr = 0;
    dut.lb_wdata = 0;
    dut.eval();

    uint64_t cycle = 0;
    uint64_t previous = 0;
    bool judging = false;                 // from the first lock on
    double worst_between = 0.0;
    double worst_between_at = 0.0;
    uint64_t samples_between = 0;
    double last_outside = 0.0;

    // True time runs from the first PPS edge. Times are recomputed from the cycle count, so no
    // rounding accumulates.
    double second_start = (double)settings.phase_ns - kSecond;
    double now = 0.0;

    // Wrapped error of the time against true time, in ns
    auto error_now = [&]() {
        uint64_t value = dut.time_now;
        double error = (double)(value & 0xFFFFFFFFu) - (now - second_start);
        if (error > kSecond / 2)
            error -= kSecond;
        if (error <= -kSecond / 2)
            error += kSecond;
        return error;
    };

    // One ref_clk cycle, with the checks made on every cycle
    auto tick = [&]() {
        cycle++;
        now = (double)cycle * period;
        if (now >= second_start + kSecond)
            second_start += kSecond;
        dut.pps_in = now - second_start < (double)settings.width_ns;
        dut.ref_clk = 1;
        dut.eval();
        dut.ref_clk = 0;
        dut.eval();

        uint64_t value = dut.time_now;
        if (value <= previous && cycle > 4) {
            if (checks[size_t(c_forward)].misses == 0)
                note(c_forward, false, "time went back at cycle " + std::to_string(cycle));
            else
                checks[size_t(c_forward)].misses++;
        }
        previous = value;
        if (!judging)
            return;
        double error = error_now();
        samples_between++;
        if (std::fabs(error) > worst_between) {
            worst_between = std::fabs(error);
            worst_between_at = now;
        }
        if (std::fabs(error) > kBound)
            last_outside = now;
        // The text is made only for the first miss, because a miss can come on every cycle
        if (std::fabs(error) > kBound) {
            if (checks[size_t(c_between)].misses == 0)
                note(c_between, false, "error " + std::to_string(error) + " ns at " +
                                           std::to_string(now / kSecond) + " s");
            else
                checks[size_t(c_between)].misses++;
        }
    };

    for (int i = 0; i < 8; i++)
        tick();
    dut.ref_rst = 0;
    dut.eval();

    // The time base takes the request into its bus stage in one cycle and answers at the end of
    // the next
    auto read = [&](uint32_t address) {
        dut.lb_req = 1;
        dut.lb_we = 0;
        dut.lb_addr = address;
        tick();
        dut.lb_req = 0;
        tick();
        uint32_t value = dut.lb_rdata;
        tick();
        return value;
    };

    double first_edge = -1.0;
    double lock_time = -1.0;
    double worst_edge = 0.0;
    int32_t worst_pps_error = 0;
    int edges = 0;
    int edges_locked = 0;
    int next_edge = 0;
    const double end_limit = (double)settings.phase_ns + settings.lock_limit_s * kSecond;

    for (;;) {
        // PPS edge: note the error at the edge, then read the loop 64 cycles later
        double edge_at = (double)settings.phase_ns + next_edge * kSecond;
        if (now >= edge_at) {
            next_edge++;
            edges++;
            if (first_edge < 0.0)
                first_edge = edge_at;
            double at_edge = error_now();
            for (int i = 0; i < 64; i++)
                tick();
            uint32_t status = read(kPpsStatus);
            int32_t pps_error = int32_t(read(kPpsError));
            uint32_t increment = read(kTimeIncrement);
            bool locked = status & 1;
            std::printf("edge %2d at %6.3f s: error %+12.3f ns, PPS_ERROR %+11d, status %x, "
                        "increment %08X (%+d)\n", edges, double(edge_at / kSecond), at_edge,
                        pps_error, status & 0xF, increment, int32_t(increment - 0x08000000u));
            if (lock_time >= 0.0) {
                edges_locked++;
                note(c_held, locked, "lock lost at edge " + std::to_string(edges));
                note(c_edge, std::fabs((double)at_edge) <= kBound,
                     "error " + std::to_string((double)at_edge) + " ns at edge " + std::to_string(edges));
                note(c_pps_error, std::abs(pps_error) <= kBound,
                     "PPS_ERROR " + std::to_string(pps_error) + " at edge " + std::to_string(edges));
                if (std::fabs(at_edge) > worst_edge)
                    worst_edge = std::fabs(at_edge);
                if (std::abs(pps_error) > std::abs(worst_pps_error))
                    worst_pps_error = pps_error;
            } else if (locked) {
                lock_time = edge_at;
                judging = true;
                std::printf("locked at edge %d, %.3f s after the first edge\n", edges,
                            double((edge_at - first_edge) / kSecond));
            }
            continue;
        }

        tick();
        if (lock_time >= 0.0) {
            // A millisecond more, so the edge at the end of the hold is judged too
            if (now >= lock_time + settings.hold_s * kSecond + 1.0e6)
                break;
        } else if (now >= end_limit) {
            break;
        }
    }
    checks[size_t(c_forward)].runs = cycle;
    checks[size_t(c_between)].runs = samples_between;

    note(c_lock, lock_time >= 0.0, "no lock " + std::to_string(settings.lock_limit_s) +
                                        " s after the first edge");
    double held = lock_time >= 0.0 ? (double)cycle * period - lock_time : 0.0;
    note(c_length, cycle >= settings.least_cycles && held >= settings.hold_s * kSecond - 1.0e3,
         std::to_string(cycle) + " cycles, " + std::to_string((double)(held / kSecond)) + " s after lock");

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    std::printf("simulated %.3f s, %llu ref_clk cycles, %d edges, %d after lock, wall time %.1f s\n",
                double((double)cycle * period / kSecond), (unsigned long long)cycle, edges,
                edges_locked, wall);
    std::printf("largest error after lock: %.3f ns at edges, %.3f ns between (at %.6f s), "
                "PPS_ERROR %+d ns\n", worst_edge, worst_between, worst_between_at / kSecond,
                worst_pps_error);

    if (lock_time >= 0.0)
        std::printf("last cycle outside +/-16 ns: %.6f s, %.3f s after lock\n", last_outside / kSecond,
                    (last_outside - lock_time) / kSecond);

    int passed = 0;
    int failed = 0;
    for (const Check &check : checks) {
        if (check.runs == 0 || check.misses != 0) {
            failed++;
            std::printf("FAIL %s: %llu of %llu missed, first: %s\n", check.name.c_str(),
                        (unsigned long long)check.misses, (unsigned long long)check.runs,
                        check.runs == 0 ? "never run" : check.first.c_str());
        } else {
            passed++;
            std::printf("PASS %s: %llu\n", check.name.c_str(), (unsigned long long)check.runs);
        }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    dut.final();
    return failed == 0 ? 0 : 1;
}
