#include "mgmt_model.h"
#include "refmodel.h"

#include <arpa/inet.h>
#include <netinet/in.h>
#include <poll.h>
#include <sys/socket.h>
#include <unistd.h>

#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

using namespace refmodel::mgmt;

namespace {

constexpr unsigned kPorts = 8;
constexpr unsigned kPortCounters = 12;
constexpr unsigned kPhys = 9;
constexpr unsigned kSnapshotAccesses = 2;   // COUNTER_CONTROL reads [8] set this many accesses
constexpr unsigned kSweepAccesses = 6;      // the same for the histogram sweep
constexpr uint32_t kFirstHistogramRelease = 0x01010000;
constexpr unsigned kMdioAccesses = 3;
constexpr uint32_t kShippingBase = 0x800000;
constexpr uint32_t kUndefined = 0xDEAD0000;
constexpr uint32_t kBudgetTaps[9] = {59, 59, 34, 36, 55, 44, 59, 59, 55};

double seconds_now()
{
    using namespace std::chrono;
    return duration<double>(steady_clock::now().time_since_epoch()).count();
}

// Receive delay of one port: the target, the tap in use and the accesses left while it moves.
struct Delay {
    uint32_t target = 0;
    uint32_t in_use = 0;
    unsigned moving = 0;
};

// Traffic on a capture port. Taps inside the eye see no CRC error, taps near it see errors, and
// taps far from it see no frame at all.
struct Traffic {
    double frames_per_second = 2000.0;
    double errors_per_second = 300.0;
    int eye_low = 30;
    int eye_high = 70;
    int reach = 12;
    double frames = 0.0;
    double errors = 0.0;
};

// REGISTER FILE
// A stand-in for every register-bus target behind the command engine, with the counter snapshot
// rule of the cell registers. Registers the model knows are answered from the model.
class Registers : public Bus {
  public:
    explicit Registers(Model &model) : model_(model) { reset(); }

    void reset()
    {
        start_ = seconds_now();
        last_ = start_;
        time_increment_ = 0x08000000;
        pps_control_ = 1;
        pps_status_ = 0x1;
        latched_ns_ = 0;
        for (unsigned port = 0; port <= kPorts; port++)
            delays_[port] = Delay{kBudgetTaps[port], kBudgetTaps[port], 0};
        for (unsigned port = 0; port < kPorts; port++) {
            traffic_[port].frames = 0.0;
            traffic_[port].errors = 0.0;
            for (unsigned k = 0; k < kPortCounters; k++)
                live_[port][k] = 0;
            // Low words close to wrapping, so a host that drops the high word is seen
            live_[port][1] = (uint64_t(port + 1) << 32) + 0xFFFFF000u;
            live_[port][0] = 0xFFFFFF00u;
            copy_[port].fill(0);
        }
        load_low_ = load_high_ = 0;
        snapshot_busy_ = 0;
        credit_ = 512;
        mdio_busy_ = 0;
        mdio_data_ = 0;
        for (unsigned phy = 0; phy < kPhys; phy++) {
            phys_[phy].fill(0);
            phys_[phy][0] = 0x1140;
            phys_[phy][1] = 0x796D;
            phys_[phy][2] = 0x0022;
            phys_[phy][3] = uint16_t(0x1620 + phy);
        }
        cell_control_ = 0;
        lt_inject_ = 0;
        for (auto &bins : live_bins_)
            bins.fill(0);
        frozen_bins_ = live_bins_;
        live_flags_ = frozen_flags_ = 0;
        hist_select_ = 0;
        sweep_busy_ = 0;
        events_.clear();
    }

    // Release 1.1 brought the histograms; an older image answers rb_err on target 5. An image
    // built before its RELEASE file moved on has them while it reads release 1.0.
    bool histograms() const { return with_histograms || release >= kFirstHistogramRelease; }

    // A test set: lines of "histogram bin count" and "flags mask" for the live bins, every bin
    // not named reads zero. Lines starting with # are comments.
    bool load_histograms(const std::string &path, std::string &error)
    {
        std::ifstream file(path);
        if (!file) {
            error = "cannot read " + path;
            return false;
        }
        std::array<std::array<uint64_t, kHistogramBins>, kHistograms> bins{};
        uint32_t flags = 0;
        std::string line;
        for (unsigned number = 1; std::getline(file, line); number++) {
            std::istringstream words(line);
            std::string first;
            if (!(words >> first) || first[0] == '#')
                continue;
            unsigned long long histogram = 0, bin = 0, count = 0;
            std::string rest;
            bool good;
            if (first == "flags") {
                good = bool(words >> std::hex >> count) && !(words >> rest) && count <= 0xFFFF;
                flags = uint32_t(count);
            } else {
                histogram = std::strtoull(first.c_str(), nullptr, 0);
                good = bool(words >> bin >> count) && !(words >> rest) && histogram < kHistograms &&
                       bin < kHistogramBins && count <= kBinTop;
                if (good)
                    bins[histogram][bin] = count;
            }
            if (!good) {
                error = path + ":" + std::to_string(number) + ": not a bin or flags line";
                return false;
            }
        }
        live_bins_ = bins;
        live_flags_ = flags;
        return true;
    }

    void set_bin(unsigned histogram, unsigned bin, uint64_t count)
    {
        live_bins_[histogram % kHistograms][bin % kHistogramBins] = count & kBinTop;
    }

    // Events counted into one live bin at every register access
    void add_events(unsigned histogram, unsigned bin, unsigned per_access)
    {
        events_.push_back({histogram % kHistograms, bin % kHistogramBins, per_access, 0});
    }

    // Events added to one live bin so far, counted or lost to saturation
    uint64_t events_added(unsigned histogram, unsigned bin) const
    {
        uint64_t total = 0;
        for (const Events &events : events_)
            if (events.histogram == histogram && events.bin == bin)
                total += events.added;
        return total;
    }

    const std::array<uint64_t, kHistogramBins> &frozen(unsigned histogram) const
    {
        return frozen_bins_[histogram % kHistograms];
    }

    const std::array<uint64_t, kHistogramBins> &live(unsigned histogram) const
    {
        return live_bins_[histogram % kHistograms];
    }

    // Target 5 answers rb_err to this many accesses, as while the cell domain is in reset
    unsigned refuse_histograms = 0;

    uint32_t histogram_flags() const { return live_flags_ << 16 | frozen_flags_; }

    BusAnswer access(bool write, uint16_t address, uint32_t data) override
    {
        advance();
        count_events();
        if (write)
            writes[address]++;
        BusAnswer answer{true, 0, false};
        bool mapped = false;
        switch (address >> 12) {
        case 0: mapped = reference(write, address & 0xFFF, data, answer.data); break;
        case 1: mapped = cell(write, address & 0xFFF, data, answer.data); break;
        case 2: mapped = link(write, address & 0xFFF, data, answer.data); break;
        case 3: mapped = management(write, address, data, answer.data); break;
        case 4: mapped = flash(write, address & 0xFFF, data, answer.data); break;
        case 5: mapped = histogram(write, address & 0xFFF, data, answer.data); break;
        default: break;
        }
        if (snapshot_busy_ > 0 && !(address == 0x1024 && write))
            snapshot_busy_--;
        if (sweep_busy_ > 0 && !(address == 0x1024 && write))
            sweep_busy_--;
        if (!mapped) {
            answer.data = 0;
            answer.error = true;
        }
        return answer;
    }

    void set_eye(unsigned port, int low, int high)
    {
        traffic_[port].eye_low = low;
        traffic_[port].eye_high = high;
    }

    const std::array<uint64_t, kPortCounters> &copy(unsigned port) const { return copy_[port]; }

    uint8_t ports_down = 0;
    uint32_t release = 0x01000000;
    bool with_histograms = false;
    uint32_t commit = 0x0c479b50;
    std::map<uint16_t, unsigned> writes;

  private:
    void count_events()
    {
        for (Events &events : events_) {
            uint64_t &bin = live_bins_[events.histogram][events.bin];
            events.added += events.per_access;
            bin += events.per_access;
            if (bin > kBinTop) {
                bin = kBinTop;
                live_flags_ |= 1u << events.histogram;
            }
        }
    }

    // LIVE COUNTERS
    void advance()
    {
        double now = seconds_now();
        double step = now - last_;
        last_ = now;
        for (unsigned port = 0; port < kPorts; port++) {
            Traffic &traffic = traffic_[port];
            if (ports_down >> port & 1)
                continue;
            int tap = int(delays_[port].in_use);
            bool inside = tap >= traffic.eye_low && tap <= traffic.eye_high;
            bool near = tap >= traffic.eye_low - traffic.reach &&
                        tap <= traffic.eye_high + traffic.reach;
            if (!near)
                continue;
            traffic.frames += traffic.frames_per_second * step;
            if (!inside)
                traffic.errors += traffic.errors_per_second * step;
            uint64_t frames = uint64_t(traffic.frames);
            uint64_t errors = uint64_t(traffic.errors);
            traffic.frames -= double(frames);
            traffic.errors -= double(errors);
            live_[port][0] += frames;
            live_[port][1] += frames * 700;
            live_[port][2] += errors;
            records_sent_ += uint32_t(frames);
        }
    }

    // TARGET 0
    bool reference(bool write, uint16_t offset, uint32_t data, uint32_t &value)
    {
        uint32_t known = 0;
        if (offset >= 0x040 && offset <= 0x060 && offset % 4 == 0) {
            unsigned port = (offset - 0x040) / 4;
            Delay &delay = delays_[port];
            if (write) {
                delay.target = data & 0x7F;
                delay.moving = delay.target == delay.in_use ? 0 : 2;
                return true;
            }
            if (delay.moving > 0 && --delay.moving == 0)
                delay.in_use = delay.target;
            value = delay.target | delay.in_use << 8 | uint32_t(delay.moving > 0) << 16;
            return true;
        }
        switch (offset) {
        case 0x000:
        case 0x004:
            model_.known_register(offset, known);
            value = known;
            return true;
        case 0x008: value = release; return true;
        case 0x00C: value = commit; return true;
        case 0x010: {
            double elapsed = seconds_now() - start_ + 1700000000.0;
            value = uint32_t(elapsed);
            latched_ns_ = uint32_t((elapsed - std::floor(elapsed)) * 1e9);
            return true;
        }
        case 0x014: value = latched_ns_; return true;
        case 0x018:
            if (write)
                time_increment_ = data;
            value = time_increment_;
            return true;
        case 0x01C:
            if (write)
                pps_control_ = data & 1;
            value = pps_control_;
            return true;
        case 0x020:
            value = pps_status_;
            if (!write)
                pps_status_ &= 0x3;
            return true;
        case 0x024: value = uint32_t(-7); return true;
        default: return false;
        }
    }

    // TARGET 1
    bool cell(bool write, uint16_t offset, uint32_t data, uint32_t &value)
    {
        if (offset >= 0x100 && offset < 0x100 + 0x80 * kPorts) {
            unsigned port = (offset - 0x100) / 0x80, within = (offset - 0x100) % 0x80;
            if (within >= 8 * kPortCounters)
                return false;
            uint64_t counter = copy_[port][within / 8];
            value = within % 8 ? uint32_t(counter >> 32) : uint32_t(counter);
            if (snapshot_busy_ > 0)
                value = kUndefined | (offset & 0xFFFF);
            return true;
        }
        switch (offset) {
        case 0x000: value = 1u | uint32_t(ports_down) << 8; return true;
        case 0x004: value = 2048; return true;
        case 0x008: return true;
        case 0x00C:
            if (write)
                cell_control_ = data & 0xFF00;
            value = cell_control_;
            return true;
        case 0x010: value = 5; return true;
        case 0x014: value = 0; return true;
        case 0x018: value = 0; return true;
        case 0x01C:
            if (write)
                lt_inject_ = data & 7;
            value = lt_inject_;
            return true;
        case 0x020: value = 2011; return true;
        case 0x024:
            if (write && snapshot_busy_ == 0 && sweep_busy_ == 0) {
                if (data & 1) {
                    copy_ = live_;
                    snapshot_busy_ = kSnapshotAccesses;
                }
                if (data & 2)
                    for (auto &port : live_)
                        port.fill(uint64_t(load_high_) << 32 | load_low_);
                if (histograms())
                    freeze_clear_load(data);
            }
            value = snapshot_busy_ > 0 || sweep_busy_ > 0 ? 0x100 : 0;
            return true;
        case 0x028:
            if (write)
                load_low_ = data;
            value = load_low_;
            return true;
        case 0x02C:
            if (write)
                load_high_ = data;
            value = load_high_;
            return true;
        default: return false;
        }
    }

    // Freeze, then clear or load, at one write
    void freeze_clear_load(uint32_t data)
    {
        if (!(data & 7))
            return;
        if (data & 1) {
            frozen_bins_ = live_bins_;
            frozen_flags_ = live_flags_;
        }
        if (data & 6) {
            uint64_t value = data & 4 ? 0 : (uint64_t(load_high_ & 7) << 32 | load_low_);
            for (auto &bins : live_bins_)
                bins.fill(value);
            live_flags_ = 0;
        }
        sweep_busy_ = kSweepAccesses;
    }

    // TARGET 5
    // The frozen copy reads undefined while the sweep runs, as on the board. A write to a
    // read-only register is ignored without an error, as the decoder answers it.
    bool histogram(bool write, uint16_t offset, uint32_t data, uint32_t &value)
    {
        if (refuse_histograms > 0) {
            refuse_histograms--;
            return false;
        }
        if (!histograms() || offset % 4 != 0)
            return false;
        if (offset >= 0x800) {
            uint64_t count = frozen_bins_[hist_select_][(offset - 0x800) / 8];
            value = offset % 8 ? uint32_t(count >> 32) : uint32_t(count);
            if (sweep_busy_ > 0)
                value = offset % 8 ? 0x5 : kUndefined | offset;
            return true;
        }
        switch (offset) {
        case 0x000:
            if (write)
                hist_select_ = data & 0xF;
            value = hist_select_;
            return true;
        case 0x004:
            value = live_flags_ << 16 | (sweep_busy_ > 0 ? 0xA5A5 : frozen_flags_);
            return true;
        case 0x008: value = sweep_busy_ > 0 ? 1 : 0; return true;
        case 0x00C: value = 0; return true;
        case 0x010: value = reg::hist_layout_value; return true;
        default: return false;
        }
    }

    // TARGET 2
    bool link(bool write, uint16_t offset, uint32_t data, uint32_t &value)
    {
        switch (offset) {
        case 0x000: value = 0; return true;
        case 0x004: value = credit_; return true;
        case 0x008:
            if (write)
                credit_ = std::min<uint32_t>(65535, credit_ + (data & 0xFFFF));
            return true;
        case 0x00C: value = records_sent_; return true;
        case 0x010: value = 0; return true;
        case 0x014: value = 1; return true;
        default: return false;
        }
    }

    // TARGET 3
    bool management(bool write, uint16_t address, uint32_t data, uint32_t &value)
    {
        if (address == 0x3014) {
            if (write && mdio_busy_ == 0) {
                unsigned phy = data >> 21 & 0x1F, reg = data >> 16 & 0x1F;
                bool present = phy < kPhys;
                if (data >> 26 & 1) {
                    if (present)
                        phys_[phy][reg] = uint16_t(data);
                } else {
                    mdio_data_ = present ? phys_[phy][reg] : 0xFFFF;
                }
                mdio_busy_ = kMdioAccesses;
            }
            return true;
        }
        if (address == 0x3018) {
            value = (mdio_busy_ > 0 ? 0x80000000u : 0) | mdio_data_;
            if (mdio_busy_ > 0)
                mdio_busy_--;
            return true;
        }
        uint32_t known = 0;
        if (model_.known_register(address, known)) {
            value = known;
            return true;
        }
        return false;
    }

    // TARGET 4
    bool flash(bool write, uint16_t offset, uint32_t data, uint32_t &value)
    {
        uint32_t known = 0;
        if (offset == 0x01C && model_.known_register(0x401C, known)) {
            value = known;
            return true;
        }
        if (offset >= 0x100 && offset < 0x200 && offset % 4 == 0) {
            if (write)
                page_[(offset - 0x100) / 4] = data;
            value = page_[(offset - 0x100) / 4];
            return true;
        }
        return offset <= 0x01C && offset % 4 == 0;
    }

    Model &model_;
    double start_ = 0.0;
    double last_ = 0.0;
    uint32_t time_increment_ = 0;
    uint32_t pps_control_ = 0;
    uint32_t pps_status_ = 0;
    uint32_t latched_ns_ = 0;
    std::array<Delay, kPorts + 1> delays_;
    std::array<Traffic, kPorts> traffic_;
    std::array<std::array<uint64_t, kPortCounters>, kPorts> live_{};
    std::array<std::array<uint64_t, kPortCounters>, kPorts> copy_{};
    uint32_t load_low_ = 0;
    uint32_t load_high_ = 0;
    unsigned snapshot_busy_ = 0;
    uint32_t credit_ = 0;
    uint32_t records_sent_ = 0;
    unsigned mdio_busy_ = 0;
    uint32_t mdio_data_ = 0;
    std::array<std::array<uint16_t, 32>, kPhys> phys_{};
    uint32_t cell_control_ = 0;
    uint32_t lt_inject_ = 0;
    std::array<uint32_t, 64> page_{};
    std::array<std::array<uint64_t, kHistogramBins>, kHistograms> live_bins_{};
    std::array<std::array<uint64_t, kHistogramBins>, kHistograms> frozen_bins_{};
    uint32_t live_flags_ = 0;
    uint32_t frozen_flags_ = 0;
    uint32_t hist_select_ = 0;
    unsigned sweep_busy_ = 0;
    struct Events {
        unsigned histogram;
        unsigned bin;
        unsigned per_access;
        uint64_t added;
    };
    std::vector<Events> events_;
};

// SERVER
struct Options {
    uint16_t port = 0;
    double boot_seconds = 0.3;
    uint32_t release = 0x01000000;
    bool with_histograms = false;
    std::string histograms;
};

class Server {
  public:
    explicit Server(const Options &options) : options_(options), registers_(model_)
    {
        FlashLayout layout;
        layout.size = 16u << 20;
        layout.shipping_start = kShippingBase;
        layout.shipping_end = layout.size;
    layout.settings_start = 0xFE0000;
    layout.settings_end = 0xFF0000;
        layout.primary_start = 0;
        layout.slot_size = kShippingBase;
        layout.jedec_id = 0x5A4018;
        model_.set_flash(layout);
        // A stand-in for the shipping image, so that a change to it can be seen
        for (uint32_t i = 0; i < 4096; i++)
            model_.flash()->bytes()[kShippingBase + i] = uint8_t(i * 31 + 7);
        registers_.release = options.release;
        registers_.with_histograms = options.with_histograms;
    }

    int run()
    {
        std::string error;
        if (!options_.histograms.empty() && !registers_.load_histograms(options_.histograms, error)) {
            std::fprintf(stderr, "mgmt_server: %s\n", error.c_str());
            return 2;
        }

        socket_ = ::socket(AF_INET, SOCK_DGRAM, 0);
        sockaddr_in local{};
        local.sin_family = AF_INET;
        local.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
        local.sin_port = htons(options_.port);
        if (socket_ < 0 || bind(socket_, reinterpret_cast<sockaddr *>(&local), sizeof local) != 0) {
            std::perror("mgmt_server: bind");
            return 1;
        }
        socklen_t length = sizeof local;
        getsockname(socket_, reinterpret_cast<sockaddr *>(&local), &length);
        std::printf("listening on 127.0.0.1:%u\n", ntohs(local.sin_port));
        std::fflush(stdout);

        std::vector<uint8_t> buffer(2048);
        while (!stopping_) {
            pollfd wait{socket_, POLLIN, 0};
            poll(&wait, 1, 50);
            if (booting_ && seconds_now() >= boot_at_)
                boot();
            if (!(wait.revents & POLLIN))
                continue;
            sockaddr_in source{};
            socklen_t source_length = sizeof source;
            ssize_t received = recvfrom(socket_, buffer.data(), buffer.size(), 0,
                                        reinterpret_cast<sockaddr *>(&source), &source_length);
            if (received < 0)
                continue;
            std::vector<uint8_t> payload(buffer.begin(), buffer.begin() + received);
            if (!payload.empty() && payload[0] == '#')
                control(std::string(payload.begin() + 1, payload.end()), source);
            else if (!booting_ && seconds_now() >= quiet_until_)
                command(payload, source);
        }
        close(socket_);
        return 0;
    }

  private:
    void send(const std::vector<uint8_t> &payload, const sockaddr_in &to)
    {
        sendto(socket_, payload.data(), payload.size(), 0, reinterpret_cast<const sockaddr *>(&to),
               sizeof to);
    }

    void send_text(const std::string &text, const sockaddr_in &to)
    {
        send(std::vector<uint8_t>(text.begin(), text.end()), to);
    }

    // The datagram is framed as the board's PHY would hand it over and given to the model.
    void command(std::vector<uint8_t> payload, const sockaddr_in &source)
    {
        if (payload.size() > 20 && garble_.count(payload[2]) && garble_[payload[2]] > 0) {
            garble_[payload[2]]--;
            payload[21] ^= 0x01;
        }
        if (payload.size() >= 16 && get16(payload, 0) == kMagic && fails_.count(payload[2]) &&
            fails_[payload[2]].count > 0) {
            fails_[payload[2]].count--;
            Reply failed;
            failed.magic = kMagic;
            failed.opcode = uint8_t(payload[2] | 0x80);
            failed.status = fails_[payload[2]].status;
            failed.sequence = get32(payload, 4);
            failed.address = get32(payload, 8);
            send(reply_payload(failed), source);
            return;
        }
        Endpoint host{{0x02, 0x00, 0x5E, 0x10, 0x00, 0x42}, ntohl(source.sin_addr.s_addr),
                      ntohs(source.sin_port)};
        std::vector<uint8_t> frame = command_frame(host, model_.settings(), payload);
        model_.set_hist_read(registers_.histograms());
        Outcome outcome = model_.receive(frame, registers_);
        for (; reported_ < model_.mismatches().size(); reported_++)
            std::fprintf(stderr, "mgmt_server: model mismatch (%s) %s\n",
                         model_.mismatches()[reported_].kind.c_str(),
                         model_.mismatches()[reported_].text.c_str());
        if (outcome.command && !outcome.replayed && outcome.answer.status != kUnknownOpcode &&
            outcome.answer.status != kMalformed)
            performed_[outcome.request.opcode]++;
        if (outcome.command && !outcome.replayed && outcome.request.opcode == kFlashProgram &&
            outcome.answer.status == kDone)
            last_program_ = outcome.request.address;
        if (model_.reboot_pending() && !booting_) {
            booting_ = true;
            boot_at_ = seconds_now() + options_.boot_seconds;
        }
        if (!outcome.reply)
            return;

        std::vector<uint8_t> reply;
        if (!udp_payload(outcome.frame, reply))
            return;
        uint8_t opcode = outcome.request.opcode;
        if (stale_.count(opcode) && stale_[opcode] > 0 && !last_reply_.empty()) {
            stale_[opcode]--;
            send(last_reply_, source);
        }
        last_reply_ = reply;
        for (uint8_t key : {opcode, uint8_t(0)})
            if (drops_.count(key) && drops_[key] > 0) {
                drops_[key]--;
                dropped_++;
                return;
            }
        if (slow_.count(opcode) && slow_[opcode].count > 0) {
            slow_[opcode].count--;
            usleep(useconds_t(slow_[opcode].milliseconds * 1000));
        }
        send(reply, source);
    }

    // The board reloads. The primary image had a good check, or the reboot would have been
    // refused, so it comes up with the identity given for the next image.
    void boot()
    {
        booting_ = false;
        boots_++;
        model_.reference_reset();
        registers_.reset();
        registers_.release = next_release_;
        registers_.commit = next_commit_;
    }

    void control(const std::string &line, const sockaddr_in &source)
    {
        std::istringstream words(line);
        std::string verb;
        words >> verb;
        std::ostringstream answer;
        auto number = [&words]() {
            std::string text;
            words >> text;
            return uint32_t(std::strtoul(text.c_str(), nullptr, 0));
        };

        if (verb == "drop") {
            uint32_t opcode = number();
            drops_[uint8_t(opcode)] += number();
            answer << "ok";
        } else if (verb == "stale") {
            uint32_t opcode = number();
            stale_[uint8_t(opcode)] += 1;
            answer << "ok";
        } else if (verb == "garble") {
            uint32_t opcode = number();
            garble_[uint8_t(opcode)] += number();
            answer << "ok";
        } else if (verb == "slow") {
            uint32_t opcode = number();
            slow_[uint8_t(opcode)].count += number();
            slow_[uint8_t(opcode)].milliseconds = number();
            answer << "ok";
        } else if (verb == "fail") {
            uint32_t opcode = number();
            fails_[uint8_t(opcode)].count += number();
            fails_[uint8_t(opcode)].status = uint8_t(number());
            answer << "ok";
        } else if (verb == "lastprogram") {
            answer << last_program_;
        } else if (verb == "writes") {
            answer << registers_.writes[uint16_t(number())];
        } else if (verb == "performed") {
            answer << performed_[uint8_t(number())];
        } else if (verb == "dropped") {
            answer << dropped_;
        } else if (verb == "copy") {
            unsigned port = number();
            for (uint64_t value : registers_.copy(port % kPorts))
                answer << value << " ";
        } else if (verb == "eye") {
            unsigned port = number();
            int low = int(number());
            registers_.set_eye(port % kPorts, low, int(number()));
            answer << "ok";
        } else if (verb == "down") {
            registers_.ports_down = uint8_t(number());
            answer << "ok";
        } else if (verb == "next") {
            next_release_ = number();
            next_commit_ = number();
            answer << "ok";
        } else if (verb == "boots") {
            answer << boots_;
        } else if (verb == "crc") {
            uint32_t address = number();
            answer << model_.flash()->crc(address, number());
        } else if (verb == "peek") {
            answer << unsigned(model_.flash()->byte(number()));
        } else if (verb == "corrupt") {
            uint32_t address = number();
            model_.flash()->bytes()[address] ^= uint8_t(number());
            answer << "ok";
        } else if (verb == "quiet") {
            quiet_until_ = seconds_now() + double(number()) / 1000.0;
            answer << "ok";
        } else if (verb == "histograms") {
            std::string path, error;
            words >> path;
            if (registers_.load_histograms(path, error))
                answer << "ok";
            else
                answer << "error " << error;
        } else if (verb == "bin") {
            unsigned histogram = number();
            unsigned bin = number();
            std::string text;
            words >> text;
            registers_.set_bin(histogram, bin, std::strtoull(text.c_str(), nullptr, 0));
            answer << "ok";
        } else if (verb == "events") {
            unsigned histogram = number();
            unsigned bin = number();
            registers_.add_events(histogram, bin, number());
            answer << "ok";
        } else if (verb == "added") {
            unsigned histogram = number();
            answer << registers_.events_added(histogram, number());
        } else if (verb == "frozen") {
            for (uint64_t value : registers_.frozen(number()))
                answer << value << " ";
        } else if (verb == "live") {
            for (uint64_t value : registers_.live(number()))
                answer << value << " ";
        } else if (verb == "refuse") {
            registers_.refuse_histograms = number();
            answer << "ok";
        } else if (verb == "histflags") {
            answer << registers_.histogram_flags();
        } else if (verb == "mismatches") {
            answer << model_.mismatches().size();
        } else if (verb == "stop") {
            stopping_ = true;
            answer << "ok";
        } else {
            answer << "unknown " << verb;
        }
        send_text(answer.str(), source);
    }

    Options options_;
    Model model_;
    Registers registers_;
    int socket_ = -1;
    bool stopping_ = false;
    bool booting_ = false;
    double boot_at_ = 0.0;
    double quiet_until_ = 0.0;
    unsigned boots_ = 0;
    unsigned dropped_ = 0;
    size_t reported_ = 0;
    uint32_t next_release_ = 0x01010000;
    uint32_t next_commit_ = 0xfeedc0de;
    std::map<uint8_t, unsigned> drops_;
    std::map<uint8_t, unsigned> stale_;
    std::map<uint8_t, unsigned> performed_;
    std::map<uint8_t, unsigned> garble_;
    struct Slow {
        unsigned count = 0;
        unsigned milliseconds = 0;
    };
    std::map<uint8_t, Slow> slow_;    // replies held back as a flash that takes its time
    struct Fail {
        unsigned count = 0;
        uint8_t status = 0;
    };
    std::map<uint8_t, Fail> fails_;   // answered with this status and not performed
    uint32_t last_program_ = 0xFFFFFFFF;
    std::vector<uint8_t> last_reply_;
};

} // namespace

int main(int argc, char **argv)
{
    Options options;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string name = argv[i];
        if (name == "--port")
            options.port = uint16_t(std::atoi(argv[i + 1]));
        else if (name == "--boot-seconds")
            options.boot_seconds = std::atof(argv[i + 1]);
        else if (name == "--release") {
            unsigned major = 0, minor = 0;
            if (std::sscanf(argv[i + 1], "%u.%u", &major, &minor) != 2 || major > 255 || minor > 255) {
                std::fprintf(stderr, "mgmt_server: release %s is not MAJOR.MINOR\n", argv[i + 1]);
                return 2;
            }
            options.release = major << 24 | minor << 16;
        } else if (name == "--histograms")
            options.histograms = argv[i + 1];
        else if (name == "--with-histograms")
            options.with_histograms = std::strcmp(argv[i + 1], "yes") == 0;
        else {
            std::fprintf(stderr,
                         "usage: %s [--port N] [--boot-seconds S] [--release MAJOR.MINOR] "
                         "[--histograms FILE] [--with-histograms yes|no]\n",
                         argv[0]);
            return 2;
        }
    }
    Server server(options);
    return server.run();
}
