#pragma once

#include <cstdint>
#include <string>
#include <vector>

using Ps = int64_t;

constexpr Ps kPsPerNs = 1000;
constexpr Ps kPsPerUs = 1000 * kPsPerNs;
constexpr Ps kNever = INT64_MAX / 4;

enum class FrameKind { good, crc, runt, abort, oversize, jabber };

struct LengthChoice {
    int low;
    int high;
    int weight;
};

struct Traffic {
    uint8_t ports;
    std::vector<LengthChoice> lengths;
    int gap_bytes = 12;
    double load = 0.0;              // fraction of line rate, 0 when the gap is given
    Ps from = 0;
    Ps until = kNever;
};

struct ErrorMix {
    uint8_t ports;
    FrameKind kind;
    double fraction;
    Ps from = 0;
    Ps until = kNever;
};

struct ExplicitFrame {
    int port;
    Ps at;
    int length;
    FrameKind kind = FrameKind::good;
    int stop_clock_at = -1;         // frame byte before which the clock stops
    int preamble_error = -1;        // burst byte with RX_ER, 0 the first preamble byte, 7 the SFD
    std::string name;
};

struct CounterExpectation {
    uint8_t ports;
    int counter;                    // register order, 0 FRAMES_QUEUED to 11 DROP_FLUSH
    uint64_t value;
};

struct CaseEvent {
    Ps at;
    std::string action;
    std::vector<std::string> args;
    int line;
};

struct CaseSpec {
    std::string name;
    std::string title;
    uint64_t seed = 1;
    Ps duration = 100 * kPsPerUs;
    Ps settle = 300 * kPsPerUs;

    double ppm[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    Ps phase[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    Ps skew[8] = {0, 0, 0, 0, 0, 0, 0, 0};     // RXD and RX_CTL behind RXC at the pins
    Ps restart_quiet = 20 * kPsPerUs;

    std::vector<Traffic> traffic;
    std::vector<ErrorMix> errors;
    std::vector<ExplicitFrame> frames;
    std::vector<CaseEvent> events;

    // management port and board reference
    double ref_ppm = 0;
    double mgmt_ppm = 0;
    Ps mgmt_phase = 1234;

    // first value of the time base, written before the board reset ends
    bool time_start = false;
    uint32_t time_start_seconds = 0;
    uint32_t time_start_nanoseconds = 0;

    // PPS input, driven from true time in segments
    struct PpsSegment {
        Ps second = 1000 * 1000 * kPsPerUs;
        Ps offset = 0;
        Ps width = 100 * kPsPerUs;
        Ps from = 0;
        Ps until = kNever;
    };
    bool pps = false;
    std::vector<PpsSegment> pps_segments;

    // far end
    int credit_units = 512;
    double drain_gbps = 12.0;
    Ps credit_hold = 30 * kPsPerNs;
    int credit_grant = 0;

    // bounds
    Ps stamp_offset = 20 * kPsPerNs;    // stamp minus the time base at the SFD's first edge
    Ps stamp_bound = 48 * kPsPerNs;
    Ps latency_bound = 100 * kPsPerUs;
    Ps detect_bound = 1 * kPsPerUs;
    Ps release_bound = 5 * kPsPerUs;    // a negative lost-clock bound is not judged
    Ps cells_back_bound = 5 * kPsPerUs;
    Ps quiet_time = 20 * kPsPerUs;
    bool no_drops = false;          // no frame may be lost to buffer, descriptor or FIFO space
    int back_to_back = 0;           // longest run of records with no idle word between them
    int carry_ports = 0;            // ports whose FRAMES_QUEUED and BYTES_QUEUED pass bit 31
    int snapshot_edges = 0;         // counter snapshots with events in the write and next cycles
    std::vector<CounterExpectation> counters;  // final port counts, judged without the model
};

// Throws std::runtime_error with the file name and line on any unknown or malformed line.
CaseSpec load_case(const std::string &path);

Ps parse_time(const std::string &text);
uint8_t parse_ports(const std::string &text);
const char *frame_kind_name(FrameKind kind);
// Register order of a port counter from its name, -1 when unknown.
int port_counter_index(const std::string &name);
extern const char *const kPortCounterNames[12];
