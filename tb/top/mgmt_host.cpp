#include "mgmt_host.h"

#include "refmodel.h"
#include "vpi_user.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>

using namespace refmodel::mgmt;

namespace {

constexpr Ps kQuietWait = 10 * kPsPerUs;
constexpr int kCutByte = 30;
constexpr uint16_t kFlashTarget = 4;

// The management master's accesses of one job, handed to the model in order.
class RecordedBus : public Bus {
  public:
    explicit RecordedBus(const std::vector<BusRecord> &accesses) : accesses_(accesses) {}

    BusAnswer access(bool write, uint16_t address, uint32_t data) override
    {
        if (next_ >= accesses_.size())
            return BusAnswer{};
        const BusRecord &seen = accesses_[next_++];
        if (seen.write != write || seen.address != address || (write && seen.write_data != data)) {
            char text[160];
            std::snprintf(text, sizeof text, "%s %04X %08X seen, %s %04X %08X expected",
                          seen.write ? "write" : "read", seen.address, seen.write_data,
                          write ? "write" : "read", address, data);
            faults.push_back(text);
        }
        return BusAnswer{true, seen.read_data, seen.error};
    }

    size_t used() const { return next_; }
    std::vector<std::string> faults;

  private:
    const std::vector<BusRecord> &accesses_;
    size_t next_ = 0;
};

void fix_ip_checksum(std::vector<uint8_t> &frame)
{
    frame[24] = frame[25] = 0;
    uint16_t checksum = internet_checksum(frame.data() + 14, 20);
    frame[24] = uint8_t(checksum >> 8);
    frame[25] = uint8_t(checksum);
}

std::string hex32(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "%08X", value);
    return text;
}

} // namespace

MgmtHost::MgmtHost(const CaseSpec &spec, Check check, Note note)
    : spec_(spec), check_(std::move(check)), note_(std::move(note)),
      driver_(spec.mgmt_ppm, spec.mgmt_phase, [this](const MgmtFrameOut &frame) { frame_sent(frame); }),
      decoder_([this](const MgmtFrameIn &frame) { frame_received(frame); }),
      host_{{0x02, 0x00, 0x5E, 0x10, 0x00, 0x42}, 0xC0A80164, 49152}
{
}

// JOBS

void MgmtHost::submit(MgmtJob job, bool urgent)
{
    if (urgent)
        queue_.push_front(std::move(job));
    else
        queue_.push_back(std::move(job));
}

MgmtJob MgmtHost::command_job(const Command &command, const std::string &label)
{
    MgmtJob job;
    job.label = label;
    job.frame = command_frame(host_, model_.settings(), command_payload(command));
    job.flash = command.opcode >= kFlashId;
    return job;
}

MgmtJob MgmtHost::read_job(uint16_t address, int count, const std::string &label)
{
    Command command;
    command.opcode = kRead;
    command.count = uint8_t(count);
    command.sequence = next_sequence();
    command.address = address;
    return command_job(command, label);
}

void MgmtHost::step(Ps now, const std::vector<BusRecord> &bus)
{
    now_ = now;
    if (flash_memory_ && !shipping_loaded_)
        load_shipping();
    // receive reset and stopped clock
    if (reset_armed_ && active_ && job_.reset_target && driver_.sending() &&
        driver_.position() >= kCutByte && driver_.current()->id == jobs_done_) {
        reset_armed_ = false;
        hold_reset_ = true;
        reset_release_ = now + reset_hold_;
        job_.cut = true;
        note_("management receive reset asserted inside " + job_.label);
        MgmtJob next = read_job(0x0000, 1, "READ ID in the first cycle after the receive reset");
        next.not_before = reset_release_;
        submit(std::move(next), true);
    }
    if (hold_reset_ && now >= reset_release_) {
        hold_reset_ = false;
        reset_release_ = kNever;
        note_("management receive reset released");
    }
    if (driver_.stopped() && now >= clock_restart_) {
        driver_.start_clock(now);
        clock_restart_ = kNever;
        note_("management receive clock restarted");
    }

    if (active_) {
        if (replied_ || (sent_ >= 0 && now > deadline_))
            finish(now, bus);
        return;
    }
    if (now < paused_until_ || hold_reset_)
        return;
    for (size_t i = 0; i < queue_.size(); i++)
        if (queue_[i].not_before <= now) {
            start(now, bus.size(), i);
            break;
        }
}

bool MgmtHost::quiet() const
{
    if (active_)
        return false;
    for (const auto &job : queue_)
        if (job.not_before <= now_)
            return false;
    return true;
}

void MgmtHost::start(Ps now, size_t bus_mark, size_t index)
{
    job_ = std::move(queue_[index]);
    queue_.erase(queue_.begin() + long(index));
    if (job_.frame.empty()) {
        jobs_done_++;
        bool present = boot_power_cycle_ != nullptr;
        check_("boot model power cycle available", present, "(" + job_.label + ")");
        if (present) {
            toggle_power_cycle();
            note_(job_.label);
        }
        return;
    }
    active_ = true;
    replied_ = false;
    reply_ = MgmtFrameIn();
    bus_mark_ = bus_mark;
    started_ = now;
    sent_ = -1;
    deadline_ = kNever;

    static const char *const decoder_plants[] = {"preamble", "fcs", "gap", "short", "tx_er", "sfd"};
    for (const char *kind : decoder_plants)
        if (plant_ == std::string("mgmt_") + kind && jobs_done_ == 3) {
            decoder_.plant(kind);
            note_(std::string("plant: ") + kind + " fault in the next reply at the transmit pins");
        }


    MgmtFrameOut out;
    out.id = jobs_done_;
    out.bytes = job_.frame;
    out.preamble = job_.preamble;
    out.error_at = job_.error_at;
    out.preamble_error = job_.preamble_error;
    out.stop_clock_at = job_.stop_clock_at;
    out.not_before = now;
    driver_.send(out);
}

void MgmtHost::frame_sent(const MgmtFrameOut &frame)
{
    if (!active_)
        return;
    sent_ = frame.end_time;
    if (frame.cut) {
        job_.cut = true;
        clock_restart_ = frame.end_time + clock_hold_;
        deadline_ = clock_restart_ + kQuietWait;
        note_("management receive clock stopped inside " + job_.label);
        MgmtJob next = read_job(0x0000, 1, "READ ID after the receive clock restarted");
        next.not_before = clock_restart_ + kPsPerUs;
        submit(std::move(next), true);
        return;
    }
    deadline_ = sent_ + (job_.cut ? 100 * kPsPerNs : job_.wait);
}

void MgmtHost::frame_received(const MgmtFrameIn &input)
{
    MgmtFrameIn frame = input;
    if (plant_ == "mgmt_lost" && !planted_ && jobs_done_ >= 3) {
        planted_ = true;
        note_("plant: the reply to " + job_.label + " is lost on its way to the host");
        return;
    }
    if (!planted_ && jobs_done_ >= 3 && frame.bytes.size() > 30) {
        if (plant_ == "mgmt_byte") {
            // one bit of the IPv4 checksum, with the FCS made good again
            frame.bytes[25] ^= 0x01;
            frame.bytes.resize(frame.bytes.size() - 4);
            refmodel::append_fcs(frame.bytes);
            planted_ = true;
        }
        if (planted_)
            note_("plant: " + plant_ + " in the reply to " + job_.label);
    }
    if (!active_ || replied_) {
        check_("management frame only in answer to a request", false,
               "(" + std::to_string(frame.bytes.size()) + "-byte frame at " +
                   std::to_string(frame.start / kPsPerNs) + " ns)");
        return;
    }
    replied_ = true;
    reply_ = frame;
}

void MgmtHost::finish(Ps now, const std::vector<BusRecord> &bus)
{
    active_ = false;
    jobs_done_++;
    MgmtResult result;
    result.replied = replied_;
    result.reply = reply_;
    for (size_t i = bus_mark_; i < bus.size(); i++)
        if (!bus[i].stub)
            result.accesses.push_back(bus[i]);
    if (!result.accesses.empty())
        last_latency_ = result.accesses.front().answered - started_;
    const std::string &label = job_.label;
    if (plant_ == "mgmt_access" && !planted_ && result.accesses.size() > 1) {
        result.accesses.erase(result.accesses.begin());
        planted_ = true;
        note_("plant: first register-bus access of " + label + " hidden from the model");
    }

    if (plant_ == "mgmt_cut" && !planted_ && replied_ && jobs_done_ > 3) {
        planted_ = true;
        job_.cut = true;
        note_("plant: " + label + " taken as cut at the receive side");
    }
    size_t before = model_.mismatches().size();
    if (job_.cut) {
        model_.frame_cut();
        check_("no reply to a frame cut at the receive side", !replied_, "(" + label + ")");
        check_("no register access for a cut frame", result.accesses.empty(), "(" + label + ")");
    } else {
        RecordedBus recorded(result.accesses);
        result.outcome = model_.receive(job_.frame, recorded, job_.error_at >= 0 || job_.preamble_error >= 0);
        if (job_.preamble_error >= 0)
            check_("no reply and no register access for RX_ER before the SFD",
                   !replied_ && result.accesses.empty(),
                   "(" + label + ": " + (replied_ ? "replied" : "no reply") + ", " +
                       std::to_string(result.accesses.size()) + " accesses)");
        const Outcome &outcome = result.outcome;
        if (plant_ == "mgmt_replay" && outcome.replayed && !planted_) {
            planted_ = true;
            BusRecord again;
            again.write = true;
            again.address = 0x0004;
            result.accesses.push_back(again);
            note_("plant: a write seen on the bus during " + label);
        }
        check_("management reply present as the model predicts", outcome.reply == replied_,
               "(" + label + ": model " + (outcome.reply ? "replies" : "drops") + ", design " +
                   (replied_ ? "replied" : "sent nothing") + ", " + outcome.what + ")");
        if (outcome.reply && replied_) {
            std::string difference = compare_frames(outcome.frame, reply_.bytes);
            check_("management reply byte for byte", difference.empty(), "(" + label + ": " + difference + ")");
        }
        if (job_.flash && outcome.command && !outcome.replayed) {
            bool flash_only = true;
            for (const auto &access : result.accesses)
                flash_only = flash_only && access.address >> 12 == kFlashTarget;
            check_("flash command reaches only the flash registers", flash_only, "(" + label + ")");
        } else {
            for (const auto &fault : recorded.faults)
                check_("register-bus access as the command asks", false, "(" + label + ": " + fault + ")");
            if (recorded.used() < result.accesses.size())
                check_("no register access beyond the command", false,
                       "(" + label + ": " + std::to_string(result.accesses.size() - recorded.used()) +
                           " more, first " + hex32(result.accesses[recorded.used()].address) +
                           (outcome.replayed ? ", retry performed again" : "") + ")");
        }
    }
    if (replied_) {
        std::string faults;
        for (const auto &fault : reply_.faults)
            faults += (faults.empty() ? "" : ", ") + fault;
        check_("management transmit framing", faults.empty(), "(" + label + ": " + faults + ")");
        std::vector<uint8_t> payload;
        if (udp_payload(reply_.bytes, payload))
            parse_reply(payload, result.answer);
    }
    for (size_t i = before; i < model_.mismatches().size(); i++)
        check_("management model (" + model_.mismatches()[i].kind + ")", false,
               model_.mismatches()[i].text + " (" + label + ")");

    last_frame_ = job_.frame;
    if (job_.done)
        job_.done(result);
    (void)now;
}

std::vector<uint8_t> MgmtHost::refresh_fcs(std::vector<uint8_t> frame) const
{
    frame.resize(frame.size() - 4);
    refmodel::append_fcs(frame);
    return frame;
}

void MgmtHost::reference_reset()
{
    model_.reference_reset();
}

// CASE EVENTS

int MgmtHost::event_arguments(const std::string &action)
{
    static const struct {
        const char *name;
        int count;
    } table[] = {{"mgmt_arp", 0},      {"mgmt_ping", 1},         {"mgmt_bad", 1},
                 {"mgmt_retry", 0},    {"mgmt_burst", 2},        {"mgmt_counters", 0},
                 {"mgmt_reset", 1},    {"mgmt_stop_clock", 1},   {"mgmt_write", 2},
                 {"mgmt_expect", 2},   {"pps_status", 2},        {"pps_error_below", 1},
                 {"mgmt_expect_range", 3}, {"pps_error_range", 2},
                 {"mgmt_preamble_error", 1}, {"mgmt_read_status", 2}, {"mgmt_write_status", 3},
                 {"time_watch", 2},    {"flash_update", 2},      {"flash_update_cut", 2},
                 {"flash_shipping", 0}, {"boot_expect", 1},      {"boot_power_cycle", 0}};
    for (const auto &entry : table)
        if (action == entry.name)
            return entry.count;
    return -1;
}

MgmtJob MgmtHost::bad_frame(const std::string &kind)
{
    Command read;
    read.sequence = next_sequence();
    read.address = 0x0000;
    MgmtJob job = command_job(read, "bad frame " + kind);
    job.wait = kQuietWait;
    std::vector<uint8_t> &frame = job.frame;
    Settings board = model_.settings();

    if (kind == "crc") {
        frame.back() ^= 0x01;
    } else if (kind == "runt") {
        frame.resize(56);
        refmodel::append_fcs(frame);
    } else if (kind == "oversize") {
        std::vector<uint8_t> payload(1501, 0x5A);
        frame = ethernet_frame(board.mac, host_.mac, kEtherIpv4, payload);
    } else if (kind == "ip_checksum") {
        frame[25] ^= 0x01;
        frame = refresh_fcs(frame);
    } else if (kind == "udp_checksum") {
        frame[41] ^= 0x01;
        frame = refresh_fcs(frame);
    } else if (kind == "udp_port") {
        Settings other = board;
        other.port = uint16_t(board.port + 1);
        frame = command_frame(host_, other, command_payload(read));
    } else if (kind == "other_mac") {
        frame[5] ^= 0x10;
        frame = refresh_fcs(frame);
    } else if (kind == "other_ip") {
        Settings other = board;
        other.ip = board.ip + 1;
        frame = command_frame(host_, other, command_payload(read));
        for (int i = 0; i < 6; i++)
            frame[size_t(i)] = board.mac[size_t(i)];
        frame = refresh_fcs(frame);
    } else if (kind == "magic") {
        std::vector<uint8_t> payload = command_payload(read);
        payload[0] = 0x4E;
        frame = command_frame(host_, board, payload);
    } else if (kind == "short") {
        std::vector<uint8_t> payload = command_payload(read);
        payload.resize(12);
        frame = command_frame(host_, board, payload);
    } else if (kind == "rx_error") {
        job.error_at = 40;
    } else if (kind == "fragment") {
        frame[20] |= 0x20;
        fix_ip_checksum(frame);
        frame = refresh_fcs(frame);
    } else if (kind == "protocol") {
        frame[23] = 6;
        fix_ip_checksum(frame);
        frame = refresh_fcs(frame);
    } else if (kind == "ethertype") {
        frame[12] = 0x88;
        frame[13] = 0xB5;
        frame = refresh_fcs(frame);
    } else if (kind == "arp_other") {
        frame = arp_request(host_, board.ip + 1);
    } else if (kind == "unknown_opcode" || kind == "malformed" || kind == "register_error") {
        Command command = read;
        if (kind == "unknown_opcode")
            command.opcode = 0x42;
        else if (kind == "malformed")
            command.count = 65;
        else
            command.address = 0x5000;
        job = command_job(command, "command " + kind);
    } else {
        throw std::runtime_error("mgmt_bad: unknown kind " + kind);
    }
    return job;
}

void MgmtHost::event(const std::string &action, const std::vector<std::string> &args, Ps now)
{
    if (action == "mgmt_arp") {
        MgmtJob job;
        job.label = "ARP request";
        job.frame = arp_request(host_, model_.settings().ip);
        job.wait = 50 * kPsPerUs;
        submit(std::move(job));
    } else if (action == "mgmt_ping") {
        std::vector<uint8_t> data(size_t(std::stoi(args[0])));
        for (size_t i = 0; i < data.size(); i++)
            data[i] = uint8_t(i * 13 + 1);
        MgmtJob job;
        job.label = "ICMP echo with " + args[0] + " bytes";
        job.frame = icmp_echo(host_, model_.settings(), 0x4D43, uint16_t(next_sequence()), data);
        job.wait = 50 * kPsPerUs;
        submit(std::move(job));
    } else if (action == "mgmt_bad") {
        submit(bad_frame(args[0]));
    } else if (action == "mgmt_retry") {
        Command write;
        write.opcode = kWrite;
        write.sequence = next_sequence();
        write.address = 0x0004;
        write.data = {0x5EC0 ^ write.sequence};
        MgmtJob first = command_job(write, "WRITE SCRATCH before a retry");
        MgmtJob again = first;
        again.label = "retry of the WRITE SCRATCH";
        submit(std::move(first));
        submit(std::move(again));
        MgmtJob read = read_job(0x0004, 1, "READ SCRATCH after the retry");
        uint32_t value = write.data[0];
        read.done = [this, value](const MgmtResult &result) {
            bool ok = result.answer.data.size() == 1 && result.answer.data[0] == value;
            check_("retried write performed once and kept", ok, "(SCRATCH " +
                   (result.answer.data.empty() ? std::string("not read") : hex32(result.answer.data[0])) +
                   ", written " + hex32(value) + ")");
        };
        submit(std::move(read));
    } else if (action == "mgmt_burst") {
        uint16_t address = uint16_t(std::stoul(args[0], nullptr, 0));
        int count = std::stoi(args[1]);
        submit(read_job(address, count, "burst READ of " + args[1] + " words from " + args[0]));
    } else if (action == "mgmt_counters") {
        submit(read_job(reg::counters, int(kCounterCount), "READ of the management counters"));
    } else if (action == "mgmt_write") {
        Command write;
        write.opcode = kWrite;
        write.sequence = next_sequence();
        write.address = uint16_t(std::stoul(args[0], nullptr, 0));
        write.data = {uint32_t(std::stoul(args[1], nullptr, 0))};
        submit(command_job(write, "WRITE " + args[0]));
    } else if (action == "mgmt_expect") {
        uint16_t address = uint16_t(std::stoul(args[0], nullptr, 0));
        uint32_t value = uint32_t(std::stoul(args[1], nullptr, 0));
        MgmtJob read = read_job(address, 1, "READ " + args[0]);
        read.done = [this, address, value](const MgmtResult &result) {
            bool ok = result.answer.status == kDone && result.answer.data.size() == 1 &&
                      result.answer.data[0] == value;
            char detail[96];
            std::snprintf(detail, sizeof detail, "(%04X read %s, expected %08X)", address,
                          result.answer.data.empty() ? "nothing" : hex32(result.answer.data[0]).c_str(),
                          value);
            check_("register value over UDP", ok, detail);
        };
        submit(std::move(read));
    } else if (action == "mgmt_expect_range") {
        uint16_t address = uint16_t(std::stoul(args[0], nullptr, 0));
        uint32_t low = uint32_t(std::stoul(args[1], nullptr, 0));
        uint32_t high = uint32_t(std::stoul(args[2], nullptr, 0));
        MgmtJob read = read_job(address, 1, "READ " + args[0]);
        read.done = [this, address, low, high](const MgmtResult &result) {
            bool ok = result.answer.status == kDone && result.answer.data.size() == 1 &&
                      result.answer.data[0] >= low && result.answer.data[0] <= high;
            char detail[128];
            std::snprintf(detail, sizeof detail, "(%04X read %s, expected %08X to %08X)", address,
                          result.answer.data.empty() ? "nothing" : hex32(result.answer.data[0]).c_str(),
                          low, high);
            check_("register value over UDP within its range", ok, detail);
        };
        submit(std::move(read));
    } else if (action == "mgmt_preamble_error") {
        int position = std::stoi(args[0]);
        if (position < 0 || position > 7)
            throw std::runtime_error("mgmt_preamble_error: byte " + args[0] + " is not 0 to 7");
        MgmtJob read = read_job(0x0000, 1, "READ ID with RX_ER on burst byte " + args[0]);
        read.preamble_error = position;
        read.wait = 20 * kPsPerUs;
        submit(std::move(read));
    } else if (action == "mgmt_read_status" || action == "mgmt_write_status") {
        bool write = action == "mgmt_write_status";
        uint16_t address = uint16_t(std::stoul(args[0], nullptr, 0));
        int status = std::stoi(args[write ? 2 : 1], nullptr, 0);
        Command command;
        command.opcode = write ? kWrite : kRead;
        command.sequence = next_sequence();
        command.address = address;
        if (write)
            command.data = {uint32_t(std::stoul(args[1], nullptr, 0))};
        else
            command.count = 1;
        MgmtJob job = command_job(command, std::string(write ? "WRITE " : "READ ") + args[0] +
                                               " answered with status " + std::to_string(status));
        job.done = [this, status, write](const MgmtResult &result) {
            bool ok = result.replied && result.answer.status == status &&
                      (status == kDone || result.answer.data.empty());
            check_(std::string("status of a ") + (write ? "WRITE" : "READ") + " as the case expects", ok,
                   "(" + (result.replied ? "status " + std::to_string(result.answer.status) + ", " +
                                               std::to_string(result.answer.data.size()) + " data words"
                                         : std::string("no reply")) +
                       ", expected status " + std::to_string(status) + ")");
        };
        submit(std::move(job));
    } else if (action == "pps_status") {
        uint32_t mask = uint32_t(std::stoul(args[0], nullptr, 0));
        uint32_t value = uint32_t(std::stoul(args[1], nullptr, 0));
        MgmtJob read = read_job(0x0020, 1, "READ PPS_STATUS");
        read.done = [this, mask, value](const MgmtResult &result) {
            bool ok = result.answer.status == kDone && result.answer.data.size() == 1 &&
                      (result.answer.data[0] & mask) == value;
            check_("PPS_STATUS", ok, "(read " + (result.answer.data.empty() ? std::string("nothing") :
                   hex32(result.answer.data[0])) + ", mask " + hex32(mask) + " expected " + hex32(value) + ")");
        };
        submit(std::move(read));
    } else if (action == "pps_error_below") {
        int64_t limit = std::stoll(args[0], nullptr, 0);
        MgmtJob read = read_job(0x0024, 1, "READ PPS_ERROR");
        read.done = [this, limit](const MgmtResult &result) {
            int64_t error = result.answer.data.empty() ? INT64_MAX : int64_t(int32_t(result.answer.data[0]));
            check_("PPS_ERROR within its bound", result.answer.status == kDone && std::llabs(error) <= limit,
                   "(" + std::to_string(error) + " ns, at most " + std::to_string(limit) + " ns)");
        };
        submit(std::move(read));
    } else if (action == "pps_error_range") {
        int64_t low = std::stoll(args[0], nullptr, 0);
        int64_t high = std::stoll(args[1], nullptr, 0);
        MgmtJob read = read_job(0x0024, 1, "READ PPS_ERROR");
        read.done = [this, low, high](const MgmtResult &result) {
            int64_t error = result.answer.data.empty() ? INT64_MAX : int64_t(int32_t(result.answer.data[0]));
            check_("PPS_ERROR within its range", result.answer.status == kDone && error >= low && error <= high,
                   "(" + std::to_string(error) + " ns, expected " + std::to_string(low) + " to " +
                       std::to_string(high) + " ns)");
        };
        submit(std::move(read));
    } else if (action == "time_watch") {
        watch_period_ = parse_time(args[0]);
        watch_until_ = now + parse_time(args[1]);
        watch_time(now);
    } else if (action == "flash_update") {
        flash_update(args[1], size_t(std::stoul(args[0], nullptr, 0)), 0);
    } else if (action == "flash_update_cut") {
        flash_update("cut", size_t(std::stoul(args[0], nullptr, 0)), std::stoi(args[1]));
    } else if (action == "flash_shipping") {
        flash_shipping();
    } else if (action == "boot_expect") {
        boot_expect(args[0]);
    } else if (action == "boot_power_cycle") {
        MgmtJob job;
        job.label = "boot power cycle";
        job.frame.clear();
        submit(std::move(job));
    } else if (action == "mgmt_reset") {
        reset_hold_ = parse_time(args[0]);
        reset_armed_ = true;
        MgmtJob job = read_job(0x0000, 1, "READ ID cut by the receive reset");
        job.reset_target = true;
        submit(std::move(job));
    } else if (action == "mgmt_stop_clock") {
        clock_hold_ = parse_time(args[0]);
        MgmtJob job = read_job(0x0000, 1, "READ ID cut by a stopped receive clock");
        job.stop_clock_at = kCutByte;
        submit(std::move(job));
    }
    (void)now;
}

// TIME_SEC and TIME_NS in one READ, at the cycle the bus monitor saw; the time must never go back.
void MgmtHost::watch_time(Ps now)
{
    MgmtJob read = read_job(0x0010, 2, "READ TIME_SEC and TIME_NS");
    read.not_before = now;
    read.done = [this](const MgmtResult &result) {
        bool read_ok = result.answer.status == kDone && result.answer.data.size() == 2 &&
                       !result.accesses.empty();
        check_("time read over UDP", read_ok, "");
        if (!read_ok)
            return;
        uint64_t design = uint64_t(result.answer.data[0]) * 1000000000ull + result.answer.data[1];
        if (plant_ == "time_back" && watch_reads_ == 3) {
            design = watch_design_ - 1000;
            note_("plant: one time read 1 us before the one ahead of it");
        }
        Ps at = result.accesses.front().answered;
        if (watch_reads_ > 0) {
            int64_t design_step = int64_t(design) - int64_t(watch_design_);
            int64_t true_step = (at - watch_at_) / kPsPerNs;
            check_("time base never goes back", design_step >= 0,
                   "(" + std::to_string(design_step) + " ns over " + std::to_string(true_step) + " ns)");
            watch_slowest_ = std::min(watch_slowest_, double(design_step) / double(std::max<int64_t>(1, true_step)));
            watch_fastest_ = std::max(watch_fastest_, double(design_step) / double(std::max<int64_t>(1, true_step)));
        }
        watch_reads_++;
        watch_design_ = design;
        watch_at_ = at;
        int64_t offset = int64_t(design) - at / kPsPerNs;
        watch_offset_low_ = std::min(watch_offset_low_, offset);
        watch_offset_high_ = std::max(watch_offset_high_, offset);
        if (at + watch_period_ < watch_until_) {
            watch_time(at + watch_period_);
        } else {
            char text[200];
            std::snprintf(text, sizeof text, "time watch: %d reads, design minus true time %lld to %lld ns, "
                          "rate %.6f to %.6f of true time between reads", watch_reads_,
                          (long long)watch_offset_low_, (long long)watch_offset_high_, watch_slowest_,
                          watch_fastest_);
            note_(text);
        }
    };
    submit(std::move(read));
}

void MgmtHost::final_reads()
{
    if (plant_ == "mgmt_counter") {
        model_.dropped_busy();
        note_("plant: RX_DROP_BUSY of the model one above the design");
    }
    MgmtJob job = read_job(reg::counters, int(kCounterCount), "READ of the management counters at the end");
    job.done = [this](const MgmtResult &result) {
        std::string text = "management counters:";
        for (size_t i = 0; i < result.answer.data.size(); i++)
            text += std::string(" ") + counter_name(Counter(i)) + " " + std::to_string(result.answer.data[i]);
        note_(text);
        check_("management counters read at the end", result.answer.status == kDone &&
               result.answer.data.size() == kCounterCount, "");
    };
    submit(std::move(job));
}

// FLASH

namespace {

void *find(const std::string &name)
{
    return vpi_handle_by_name(const_cast<PLI_BYTE8 *>(name.c_str()), nullptr);
}

uint32_t get_int(void *handle)
{
    s_vpi_value v;
    v.format = vpiIntVal;
    vpi_get_value(static_cast<vpiHandle>(handle), &v);
    return uint32_t(v.value.integer);
}

void put_int(void *handle, uint32_t value)
{
    s_vpi_value v;
    v.format = vpiIntVal;
    v.value.integer = PLI_INT32(value);
    vpi_put_value(static_cast<vpiHandle>(handle), &v, nullptr, vpiNoDelay);
}

constexpr uint32_t kShippingBase = 0x800000;
constexpr uint32_t kPage = 256;
constexpr uint32_t kSector = 65536;
constexpr Ps kFlashWait = 5000 * kPsPerUs;

} // namespace

// A stand-in bitstream as the boot model reads it: 8'hFF FF BD B3, the body length most
// significant byte first, the body starting with its id, and the CRC-32 of length and body.
std::vector<uint8_t> MgmtHost::test_image(uint32_t id, size_t body_bytes)
{
    std::vector<uint8_t> image = {0xFF, 0xFF, 0xBD, 0xB3};
    put32(image, uint32_t(body_bytes));
    std::vector<uint8_t> body;
    put32(body, id);
    for (size_t i = 4; i < body_bytes; i++)
        body.push_back(uint8_t(i * 29 + id));
    body.resize(body_bytes);
    image.insert(image.end(), body.begin(), body.end());
    uint32_t crc = refmodel::crc32(std::vector<uint8_t>(image.begin() + 4, image.end()));
    for (int i = 0; i < 4; i++)
        image.push_back(uint8_t(crc >> (8 * i)));
    return image;
}

bool MgmtHost::bind_flash(const std::string &scope)
{
    flash_memory_ = find(scope + ".u_flash.memory");
    boot_image_ = find(scope + ".boot_loaded_image");
    boot_id_ = find(scope + ".boot_loaded_id");
    boot_configuring_ = find(scope + ".boot_configuring");
    boot_power_cycle_ = find(scope + ".boot_power_cycle");
    if (!flash_memory_)
        return false;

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

    shipping_image_ = test_image(0x5E1F0001, 1000);
    return true;
}

// After the flash model's own initialization, which fills it with 8'hFF.
void MgmtHost::load_shipping()
{
    shipping_loaded_ = true;
    for (size_t i = 0; i < shipping_image_.size(); i++) {
        vpiHandle cell = vpi_handle_by_index(static_cast<vpiHandle>(flash_memory_), PLI_INT32(kShippingBase + i));
        if (!cell) {
            check_("shipping image written into the flash model", false, "");
            return;
        }
        put_int(cell, shipping_image_[i]);
        model_.flash()->bytes()[kShippingBase + i] = shipping_image_[i];
    }
}

void MgmtHost::toggle_power_cycle()
{
    put_int(boot_power_cycle_, (get_int(boot_power_cycle_) + 1u) & 0xFF);
}

uint8_t MgmtHost::flash_byte(uint32_t address)
{
    vpiHandle cell = vpi_handle_by_index(static_cast<vpiHandle>(flash_memory_), PLI_INT32(address));
    return cell ? uint8_t(get_int(cell)) : 0;
}

MgmtJob MgmtHost::flash_job(Command command, const std::string &label)
{
    command.sequence = next_sequence();
    MgmtJob job = command_job(command, label);
    job.wait = kFlashWait;
    return job;
}

// Erase, pages from the last down to page 0 as the host tool sends them, check, reboot; a corrupt
// update sends one page with a byte flipped, and a cut one stops after some pages and power-cycles
// the board.
void MgmtHost::flash_update(const std::string &mode, size_t body_bytes, int cut_pages)
{
    if (!model_.flash()) {
        check_("flash model present for a flash case", false, "(TOP.tb_top.u_flash.memory)");
        return;
    }
    bool corrupt = mode == "corrupt", cut = mode == "cut", reboot = mode != "noreboot" && !cut;
    uint32_t id = 0x1A6E0000 + ++image_count_;
    std::vector<uint8_t> image = test_image(id, body_bytes);
    uint32_t length = uint32_t(image.size());
    uint32_t crc = refmodel::crc32(image);
    std::vector<uint8_t> padded = image;
    padded.resize((padded.size() + kPage - 1) / kPage * kPage, 0xFF);
    if (!corrupt && !cut)
        primary_id_ = id;

    Command identify;
    identify.opcode = kFlashId;
    identify.count = 0;
    submit(flash_job(identify, "FLASH_ID"));

    for (uint32_t sector = 0; sector * kSector < padded.size(); sector++) {
        Command erase;
        erase.opcode = kFlashErase;
        erase.count = 0;
        erase.address = sector * kSector;
        submit(flash_job(erase, "FLASH_ERASE of sector " + std::to_string(sector)));
    }

    uint32_t pages = uint32_t(padded.size() / kPage);
    std::vector<uint32_t> order;
    for (uint32_t page = pages; page-- > 0;)
        order.push_back(page);
    int sent = 0;
    for (uint32_t page : order) {
        if (cut && sent == cut_pages)
            break;
        Command program;
        program.opcode = kFlashProgram;
        program.count = uint8_t(kPage / 4);
        program.address = page * kPage;
        for (uint32_t k = 0; k < kPage; k += 4) {
            uint32_t word = 0;
            for (uint32_t b = 0; b < 4; b++)
                word = word << 8 | padded[page * kPage + k + b];
            program.data.push_back(word);
        }
        if (corrupt && page == 1)
            program.data[5] ^= 0x00010000;
        submit(flash_job(program, "FLASH_PROGRAM of page " + std::to_string(page) +
                                      (corrupt && page == 1 ? " with one byte corrupted" : "")));
        sent++;
    }

    if (cut) {
        MgmtJob cycle;
        cycle.label = "boot power cycle after a cut update";
        submit(std::move(cycle));
        return;
    }

    Command verify;
    verify.opcode = kFlashCheck;
    verify.count = 1;
    verify.address = 0;
    verify.argument = length;
    verify.data = {crc};
    MgmtJob check_job = flash_job(verify, "FLASH_CHECK of the primary image");
    check_job.done = [this, corrupt](const MgmtResult &result) {
        uint8_t expected = corrupt ? kCheckFailed : kDone;
        check_(corrupt ? "check of a corrupted image fails" : "check of the written image passes",
               result.replied && result.answer.status == expected,
               "(status " + std::to_string(result.answer.status) + ")");
    };
    submit(std::move(check_job));
    if (!reboot && !corrupt)
        return;

    Command restart;
    restart.opcode = kReboot;
    restart.count = 0;
    MgmtJob reboot_job = flash_job(restart, "REBOOT");
    reboot_job.done = [this, corrupt](const MgmtResult &result) {
        uint8_t expected = corrupt ? kRefused : kDone;
        check_(corrupt ? "reboot refused without a good check" : "reboot accepted after a good check",
               result.replied && result.answer.status == expected,
               "(status " + std::to_string(result.answer.status) + ")");
    };
    submit(std::move(reboot_job));
}

// Erase and program aimed at the shipping image are refused and counted, and its bytes stay.
void MgmtHost::flash_shipping()
{
    if (!model_.flash()) {
        check_("flash model present for a flash case", false, "(TOP.tb_top.u_flash.memory)");
        return;
    }
    uint32_t targets[][2] = {{kFlashErase, kShippingBase}, {kFlashProgram, kShippingBase},
                             {kFlashErase, 0xFF0000}, {kFlashProgram, 0xFFFFF8}};
    if (plant_ == "flash_target") {
        targets[0][1] = 0x7F0000;
        note_("plant: the first erase aimed at the last primary sector instead");
    }
    for (const auto &target : targets) {
        Command command;
        command.opcode = uint8_t(target[0]);
        command.address = target[1];
        command.count = 0;
        if (command.opcode == kFlashProgram) {
            command.count = 2;
            command.data = {0, 0};
        }
        MgmtJob job = flash_job(command, std::string(command.opcode == kFlashErase ? "FLASH_ERASE" : "FLASH_PROGRAM") +
                                             " at " + hex32(target[1]));
        job.done = [this](const MgmtResult &result) {
            check_("erase or program of the shipping image refused", result.replied &&
                   result.answer.status == kRefused, "(status " + std::to_string(result.answer.status) + ")");
        };
        submit(std::move(job));
    }
    MgmtJob count = read_job(reg::flash_refused, 1, "READ FLASH_REFUSED");
    count.done = [this](const MgmtResult &result) {
        check_("FLASH_REFUSED counts the refusals", !result.answer.data.empty() &&
               result.answer.data[0] == model_.flash_refused(), "(" +
               (result.answer.data.empty() ? std::string("not read") : std::to_string(result.answer.data[0])) +
               ", model " + std::to_string(model_.flash_refused()) + ")");
        if (plant_ == "flash_byte") {
            vpiHandle cell = vpi_handle_by_index(static_cast<vpiHandle>(flash_memory_), PLI_INT32(kShippingBase + 16));
            put_int(cell, get_int(cell) ^ 1u);
            note_("plant: one shipping image byte changed in the flash model");
        }
        size_t changed = 0;
        for (size_t i = 0; i < shipping_image_.size(); i++)
            changed += flash_byte(kShippingBase + uint32_t(i)) != shipping_image_[i];
        for (uint32_t i = 0; i < 8; i++)
            changed += flash_byte(0xFFFFF8 + i) != 0xFF;
        check_("shipping image unchanged in the flash model", changed == 0,
               "(" + std::to_string(changed) + " bytes changed)");
    };
    submit(std::move(count));
}

void MgmtHost::boot_expect(const std::string &image)
{
    if (!boot_image_ || !boot_id_ || !boot_configuring_) {
        check_("boot model present", false, "");
        return;
    }
    uint32_t loaded = get_int(boot_image_), id = get_int(boot_id_);
    uint32_t want = image == "primary" ? 1 : image == "fallback" ? 2 : 0;
    uint32_t want_id = image == "primary" ? primary_id_ : image == "fallback" ? 0x5E1F0001 : 0;
    char detail[128];
    std::snprintf(detail, sizeof detail, "(loaded image %u id %08X, expected %u id %08X%s)", loaded, id,
                  want, want_id, get_int(boot_configuring_) ? ", still configuring" : "");
    check_("boot model loaded the " + image + " image", loaded == want && id == want_id &&
           !get_int(boot_configuring_), detail);
}
