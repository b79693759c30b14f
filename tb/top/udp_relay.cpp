#include "udp_relay.h"

#include "mgmt_model.h"
#include "vpi_user.h"

#include <arpa/inet.h>
#include <netinet/in.h>
#include <poll.h>
#include <sys/socket.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <stdexcept>

using namespace refmodel::mgmt;

namespace {

constexpr int kIdleWaitMs = 20;
constexpr double kIdleLimitSeconds = 900.0;
constexpr Ps kCommandWait = 500 * kPsPerUs;
constexpr Ps kFlashWait = 5000 * kPsPerUs;
// PROGRAMN falls 2^17 ref_clk cycles after an accepted reboot, and the boot model then reads the
// image at 62.5 MHz, so the relay runs free this long before it waits for the host again.
constexpr Ps kBootRun = 1600 * kPsPerUs;

double wall_seconds()
{
    using namespace std::chrono;
    return duration<double>(steady_clock::now().time_since_epoch()).count();
}

void *find(const char *name) { return vpi_handle_by_name(const_cast<PLI_BYTE8 *>(name), nullptr); }

uint32_t get_int(void *handle)
{
    s_vpi_value value;
    value.format = vpiIntVal;
    vpi_get_value(static_cast<vpiHandle>(handle), &value);
    return uint32_t(value.value.integer);
}

} // namespace

UdpRelay::UdpRelay(int port, MgmtHost &host, Check check, Note note)
    : host_(host), check_(std::move(check)), note_(std::move(note))
{
    socket_ = ::socket(AF_INET, SOCK_DGRAM, 0);
    sockaddr_in local{};
    local.sin_family = AF_INET;
    local.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
    local.sin_port = htons(uint16_t(port));
    if (socket_ < 0 || bind(socket_, reinterpret_cast<sockaddr *>(&local), sizeof local) != 0)
        throw std::runtime_error("relay: cannot bind 127.0.0.1:" + std::to_string(port));
    idle_since_ = wall_seconds();
    std::printf("relay listening on 127.0.0.1:%d\n", port);
    std::fflush(stdout);
}

UdpRelay::~UdpRelay()
{
    if (socket_ >= 0)
        close(socket_);
}

void UdpRelay::step(Ps now)
{
    if (state_ == State::finished)
        return;
    now_ = now;

    bool waiting = in_flight_ == 0 && host_.idle() && now >= free_run_until_;
    if (state_ == State::ending) {
        if (waiting) {
            judge_boot();
            state_ = State::finished;
        }
        return;
    }

    pollfd wait{socket_, POLLIN, 0};
    poll(&wait, 1, waiting ? kIdleWaitMs : 0);
    if (wait.revents & POLLIN) {
        idle_since_ = wall_seconds();
        receive(now);
    } else if (waiting && wall_seconds() - idle_since_ > kIdleLimitSeconds) {
        check_("relay session ended by the host", false, "(no datagram for 900 s)");
        state_ = State::finished;
    }
}

void UdpRelay::receive(Ps now)
{
    uint8_t buffer[2048];
    sockaddr_in source{};
    socklen_t length = sizeof source;
    ssize_t received = recvfrom(socket_, buffer, sizeof buffer, 0,
                                reinterpret_cast<sockaddr *>(&source), &length);
    if (received <= 0)
        return;
    if (buffer[0] == '#') {
        std::memcpy(control_peer_, &source, sizeof source);
        control(std::string(reinterpret_cast<char *>(buffer) + 1, size_t(received - 1)));
        return;
    }
    std::memcpy(peer_, &source, sizeof source);
    peer_known_ = true;
    forward(std::vector<uint8_t>(buffer, buffer + received), now);
}

// The datagram leaves the host as a frame from the testbench's own endpoint, so the management
// model checks the reply byte for byte as it does for the testbench's commands.
void UdpRelay::forward(const std::vector<uint8_t> &payload, Ps now)
{
    MgmtJob job;
    uint8_t opcode = payload.size() > 2 ? payload[2] : 0;
    char label[64];
    std::snprintf(label, sizeof label, "relayed opcode %02X, %zu bytes", opcode, payload.size());
    job.label = label;
    job.frame = command_frame(host_.endpoint(), host_.model().settings(), payload);
    job.flash = opcode >= kFlashId;
    job.wait = job.flash ? kFlashWait : kCommandWait;
    // The testbench keeps the design running through the boot, so a datagram that arrives while
    // the boot model loads is held back until the boot is over, as a reloading board would answer.
    job.not_before = std::max(now, free_run_until_);
    job.done = [this](const MgmtResult &result) {
        in_flight_--;
        std::vector<uint8_t> reply;
        if (!result.replied || !udp_payload(result.reply.bytes, reply))
            return;
        answered_++;
        reply_to_host(reply);
        if (reply.size() >= 4 && reply[2] == (kReboot | 0x80) && reply[3] == kDone) {
            boot_started_ = true;
            free_run_until_ = now_ + kBootRun;
            note_("relay: reboot accepted, simulation runs on through the boot");
        }
    };
    in_flight_++;
    relayed_++;
    host_.submit(std::move(job));
}

void UdpRelay::reply_to_host(const std::vector<uint8_t> &payload)
{
    if (!peer_known_)
        return;
    sendto(socket_, payload.data(), payload.size(), 0, reinterpret_cast<sockaddr *>(peer_),
           sizeof(sockaddr_in));
}

void UdpRelay::control(const std::string &text)
{
    std::string answer = "ok";
    if (text.rfind("expect ", 0) == 0) {
        expected_id_ = uint32_t(std::strtoul(text.c_str() + 7, nullptr, 0));
    } else if (text == "end") {
        state_ = State::ending;
        char line[96];
        std::snprintf(line, sizeof line, "relay: host ended the session, %d datagrams relayed, %d "
                      "answered", relayed_, answered_);
        note_(line);
    } else if (text != "ping") {
        answer = "unknown " + text;
    }
    sendto(socket_, answer.data(), answer.size(), 0, reinterpret_cast<sockaddr *>(control_peer_),
           sizeof(sockaddr_in));
}

void UdpRelay::judge_boot()
{
    if (!expected_id_)
        return;
    configuring_ = find("TOP.tb_top.boot_configuring");
    loaded_image_ = find("TOP.tb_top.boot_loaded_image");
    loaded_id_ = find("TOP.tb_top.boot_loaded_id");
    if (!configuring_ || !loaded_image_ || !loaded_id_) {
        check_("boot model present", false, "");
        return;
    }
    uint32_t image = get_int(loaded_image_), id = get_int(loaded_id_);
    char detail[128];
    std::snprintf(detail, sizeof detail, "(loaded image %u id %08X, expected 1 id %08X%s)", image,
                  id, expected_id_, get_int(configuring_) ? ", still configuring" : "");
    check_("boot model loaded the primary image", boot_started_ && image == 1 &&
           id == expected_id_ && !get_int(configuring_), detail);
}
