#include "case_file.h"

#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace {

struct LineError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

std::vector<std::string> split(const std::string &text, char separator)
{
    std::vector<std::string> parts;
    std::string part;
    std::istringstream stream(text);
    while (std::getline(stream, part, separator))
        parts.push_back(part);
    return parts;
}

int parse_int(const std::string &text)
{
    size_t used = 0;
    long value = 0;
    try {
        value = std::stol(text, &used, 0);
    } catch (const std::exception &) {
        throw LineError("not a number: " + text);
    }
    if (used != text.size())
        throw LineError("not a number: " + text);
    return int(value);
}

double parse_double(const std::string &text)
{
    size_t used = 0;
    double value = 0;
    try {
        value = std::stod(text, &used);
    } catch (const std::exception &) {
        throw LineError("not a number: " + text);
    }
    if (used != text.size())
        throw LineError("not a number: " + text);
    return value;
}

FrameKind parse_kind(const std::string &text)
{
    if (text == "good") return FrameKind::good;
    if (text == "crc") return FrameKind::crc;
    if (text == "runt") return FrameKind::runt;
    if (text == "abort") return FrameKind::abort;
    if (text == "oversize") return FrameKind::oversize;
    if (text == "jabber") return FrameKind::jabber;
    throw LineError("unknown frame kind: " + text);
}

// 64, 64..1518, or weighted choices 64:8,1518:1,100..200:2
std::vector<LengthChoice> parse_lengths(const std::string &text)
{
    std::vector<LengthChoice> choices;
    for (const auto &item : split(text, ',')) {
        LengthChoice choice{0, 0, 1};
        auto weighted = split(item, ':');
        if (weighted.size() == 2)
            choice.weight = parse_int(weighted[1]);
        else if (weighted.size() != 1)
            throw LineError("bad length choice: " + item);
        auto range = weighted[0].find("..");
        if (range == std::string::npos) {
            choice.low = choice.high = parse_int(weighted[0]);
        } else {
            choice.low = parse_int(weighted[0].substr(0, range));
            choice.high = parse_int(weighted[0].substr(range + 2));
        }
        if (choice.low < 1 || choice.high < choice.low || choice.weight < 1)
            throw LineError("bad length choice: " + item);
        choices.push_back(choice);
    }
    return choices;
}

// Options after the fixed words of a line, as name value pairs.
class Options {
  public:
    Options(const std::vector<std::string> &words, size_t first)
    {
        for (size_t i = first; i < words.size(); i += 2) {
            if (i + 1 >= words.size())
                throw LineError("option without a value: " + words[i]);
            pairs_.push_back({words[i], words[i + 1]});
        }
    }

    template <typename Handler> void each(Handler handler)
    {
        for (auto &pair : pairs_)
            if (!handler(pair.first, pair.second))
                throw LineError("unknown option: " + pair.first);
    }

  private:
    std::vector<std::pair<std::string, std::string>> pairs_;
};

void need(const std::vector<std::string> &words, size_t count)
{
    if (words.size() < count)
        throw LineError("too few words for " + words[0]);
}

} // namespace

Ps parse_time(const std::string &text)
{
    static const struct {
        const char *suffix;
        double scale;
    } units[] = {{"ps", 1.0}, {"ns", 1e3}, {"us", 1e6}, {"ms", 1e9}};
    for (const auto &unit : units) {
        std::string suffix = unit.suffix;
        if (text.size() > suffix.size() &&
            text.compare(text.size() - suffix.size(), suffix.size(), suffix) == 0)
            return Ps(std::llround(parse_double(text.substr(0, text.size() - suffix.size())) *
                                   unit.scale));
    }
    throw LineError("time needs a unit (ps, ns, us, ms): " + text);
}

uint8_t parse_ports(const std::string &text)
{
    if (text == "all")
        return 0xFF;
    uint8_t ports = 0;
    for (const auto &item : split(text, ',')) {
        auto dash = item.find('-');
        int low = 0, high = 0;
        if (dash == std::string::npos) {
            low = high = parse_int(item);
        } else {
            low = parse_int(item.substr(0, dash));
            high = parse_int(item.substr(dash + 1));
        }
        if (low < 0 || high > 7 || high < low)
            throw LineError("bad port list: " + text);
        for (int port = low; port <= high; port++)
            ports |= uint8_t(1u << port);
    }
    return ports;
}

const char *const kPortCounterNames[12] = {
    "FRAMES_QUEUED", "BYTES_QUEUED", "DROP_CRC", "DROP_RUNT", "DROP_OVERSIZE", "DROP_ABORT",
    "DROP_NO_CELL", "DROP_NO_DESCRIPTOR", "DROP_LOST_CLOCK", "DROP_OVERFLOW", "LOST_CLOCK_EVENTS",
    "DROP_FLUSH"};

int port_counter_index(const std::string &name)
{
    for (int index = 0; index < 12; index++)
        if (name == kPortCounterNames[index])
            return index;
    return -1;
}

const char *frame_kind_name(FrameKind kind)
{
    switch (kind) {
    case FrameKind::good: return "good";
    case FrameKind::crc: return "crc";
    case FrameKind::runt: return "runt";
    case FrameKind::abort: return "abort";
    case FrameKind::oversize: return "oversize";
    case FrameKind::jabber: return "jabber";
    }
    return "?";
}

CaseSpec load_case(const std::string &path)
{
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot open case file " + path);

    CaseSpec spec;
    auto slash = path.find_last_of('/');
    spec.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
    auto dot = spec.name.rfind('.');
    if (dot != std::string::npos)
        spec.name.resize(dot);

    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        auto hash = line.find('#');
        if (hash != std::string::npos)
            line.resize(hash);
        std::istringstream stream(line);
        std::vector<std::string> words;
        for (std::string word; stream >> word;)
            words.push_back(word);
        if (words.empty())
            continue;

        try {
            const std::string &key = words[0];
            if (key == "title") {
                spec.title = line.substr(line.find("title") + 5);
                spec.title.erase(0, spec.title.find_first_not_of(' '));
            } else if (key == "seed") {
                need(words, 2);
                spec.seed = uint64_t(parse_int(words[1]));
            } else if (key == "duration") {
                need(words, 2);
                spec.duration = parse_time(words[1]);
            } else if (key == "settle") {
                need(words, 2);
                spec.settle = parse_time(words[1]);
            } else if (key == "ppm") {
                need(words, 3);
                uint8_t ports = parse_ports(words[1]);
                for (int port = 0; port < 8; port++)
                    if (ports & (1u << port))
                        spec.ppm[port] = parse_double(words[2]);
            } else if (key == "phase") {
                need(words, 3);
                uint8_t ports = parse_ports(words[1]);
                for (int port = 0; port < 8; port++)
                    if (ports & (1u << port))
                        spec.phase[port] = parse_time(words[2]);
            } else if (key == "skew") {
                need(words, 3);
                uint8_t ports = parse_ports(words[1]);
                Ps skew = parse_time(words[2]);
                // The data steps must stay between the clock edges of the source.
                if (skew < 0 || skew >= 2 * kPsPerNs)
                    throw LineError("skew must lie from 0 to below 2 ns");
                for (int port = 0; port < 8; port++)
                    if (ports & (1u << port))
                        spec.skew[port] = skew;
            } else if (key == "ref_ppm") {
                need(words, 2);
                spec.ref_ppm = parse_double(words[1]);
                if (std::fabs(spec.ref_ppm) > 200)
                    throw LineError("ref_ppm beyond 200");
            } else if (key == "mgmt_ppm") {
                need(words, 2);
                spec.mgmt_ppm = parse_double(words[1]);
            } else if (key == "mgmt_phase") {
                need(words, 2);
                spec.mgmt_phase = parse_time(words[1]);
            } else if (key == "pps") {
                spec.pps = true;
                CaseSpec::PpsSegment segment;
                Options(words, 1).each([&](const std::string &name, const std::string &value) {
                    if (name == "second") segment.second = parse_time(value);
                    else if (name == "offset") segment.offset = parse_time(value);
                    else if (name == "width") segment.width = parse_time(value);
                    else if (name == "from") segment.from = parse_time(value);
                    else if (name == "until") segment.until = parse_time(value);
                    else return false;
                    return true;
                });
                if (segment.second <= segment.width || segment.width <= 0)
                    throw LineError("pps width must be below the second");
                spec.pps_segments.push_back(segment);
            } else if (key == "restart_quiet") {
                need(words, 2);
                spec.restart_quiet = parse_time(words[1]);
            } else if (key == "traffic") {
                need(words, 3);
                Traffic traffic;
                traffic.ports = parse_ports(words[1]);
                traffic.lengths = parse_lengths(words[2]);
                Options(words, 3).each([&](const std::string &name, const std::string &value) {
                    if (name == "gap") traffic.gap_bytes = parse_int(value);
                    else if (name == "load") traffic.load = parse_double(value) / 100.0;
                    else if (name == "from") traffic.from = parse_time(value);
                    else if (name == "until") traffic.until = parse_time(value);
                    else return false;
                    return true;
                });
                if (traffic.gap_bytes < 1 || traffic.load < 0 || traffic.load > 1)
                    throw LineError("bad gap or load");
                spec.traffic.push_back(traffic);
            } else if (key == "errors") {
                need(words, 4);
                ErrorMix mix;
                mix.ports = parse_ports(words[1]);
                mix.kind = parse_kind(words[2]);
                mix.fraction = parse_double(words[3]) / 100.0;
                Options(words, 4).each([&](const std::string &name, const std::string &value) {
                    if (name == "from") mix.from = parse_time(value);
                    else if (name == "until") mix.until = parse_time(value);
                    else return false;
                    return true;
                });
                spec.errors.push_back(mix);
            } else if (key == "frame") {
                need(words, 4);
                if (words[2] != "at")
                    throw LineError("expected: frame <ports> at <time> ...");
                ExplicitFrame frame;
                frame.at = parse_time(words[3]);
                frame.length = 64;
                Options(words, 4).each([&](const std::string &name, const std::string &value) {
                    if (name == "length") frame.length = parse_int(value);
                    else if (name == "kind") frame.kind = parse_kind(value);
                    else if (name == "stop_clock_at") frame.stop_clock_at = parse_int(value);
                    else if (name == "preamble_error") frame.preamble_error = parse_int(value);
                    else if (name == "name") frame.name = value;
                    else return false;
                    return true;
                });
                if (frame.preamble_error < -1 || frame.preamble_error > 7)
                    throw LineError("preamble_error must be 0 to 7");
                uint8_t ports = parse_ports(words[1]);
                for (int port = 0; port < 8; port++)
                    if (ports & (1u << port)) {
                        frame.port = port;
                        spec.frames.push_back(frame);
                    }
            } else if (key == "at") {
                need(words, 3);
                CaseEvent event;
                event.at = parse_time(words[1]);
                event.action = words[2];
                event.args.assign(words.begin() + 3, words.end());
                event.line = number;
                spec.events.push_back(event);
            } else if (key == "credit") {
                need(words, 2);
                spec.credit_units = parse_int(words[1]);
                Options(words, 2).each([&](const std::string &name, const std::string &value) {
                    if (name == "drain") spec.drain_gbps = parse_double(value);
                    else if (name == "hold") spec.credit_hold = parse_time(value);
                    else if (name == "grant") spec.credit_grant = parse_int(value);
                    else return false;
                    return true;
                });
            } else if (key == "expect") {
                need(words, 2);
                if (words[1] == "no_drops") {
                    spec.no_drops = true;
                } else if (words[1] == "back_to_back") {
                    need(words, 3);
                    spec.back_to_back = parse_int(words[2]);
                } else if (words[1] == "carry") {
                    need(words, 3);
                    spec.carry_ports = parse_int(words[2]);
                } else if (words[1] == "snapshot_edges") {
                    need(words, 3);
                    spec.snapshot_edges = parse_int(words[2]);
                } else if (words[1] == "counter") {
                    need(words, 5);
                    CounterExpectation expectation;
                    expectation.ports = parse_ports(words[2]);
                    expectation.counter = port_counter_index(words[3]);
                    if (expectation.counter < 0)
                        throw LineError("unknown port counter: " + words[3]);
                    int value = parse_int(words[4]);
                    if (value < 0)
                        throw LineError("a counter value cannot be negative");
                    expectation.value = uint64_t(value);
                    spec.counters.push_back(expectation);
                } else {
                    throw LineError("unknown expectation: " + words[1]);
                }
            } else if (key == "time_start") {
                need(words, 3);
                int64_t nanoseconds = parse_int(words[2]);
                if (nanoseconds < 0 || nanoseconds >= 1000000000)
                    throw LineError("time_start nanoseconds must be below 10^9");
                spec.time_start = true;
                spec.time_start_seconds = uint32_t(parse_int(words[1]));
                spec.time_start_nanoseconds = uint32_t(nanoseconds);
            } else if (key == "stamp_offset") {
                need(words, 2);
                spec.stamp_offset = parse_time(words[1]);
            } else if (key == "bound") {
                need(words, 3);
                bool lost_clock = words[1] == "detect" || words[1] == "release" ||
                                  words[1] == "cells_back";
                if (words[2] == "off" && !lost_clock)
                    throw LineError("only the lost-clock bounds can be off");
                Ps value = words[2] == "off" ? -1 : parse_time(words[2]);
                if (words[1] == "stamp") spec.stamp_bound = value;
                else if (words[1] == "latency") spec.latency_bound = value;
                else if (words[1] == "detect") spec.detect_bound = value;
                else if (words[1] == "release") spec.release_bound = value;
                else if (words[1] == "cells_back") spec.cells_back_bound = value;
                else if (words[1] == "quiet") spec.quiet_time = value;
                else throw LineError("unknown bound: " + words[1]);
            } else {
                throw LineError("unknown directive: " + key);
            }
        } catch (const LineError &error) {
            throw std::runtime_error(path + ":" + std::to_string(number) + ": " + error.what());
        }
    }
    return spec;
}
