#pragma once

#include "case_file.h"
#include "mgmt_host.h"

#include <cstdint>
#include <functional>
#include <string>

// Relays UDP datagrams between a host program on a localhost port and the management pins, so
// that a host tool can talk to the simulated board as to a real one.
class UdpRelay {
  public:
    using Check = std::function<void(const std::string &, bool, const std::string &)>;
    using Note = std::function<void(const std::string &)>;

    UdpRelay(int port, MgmtHost &host, Check check, Note note);
    ~UdpRelay();

    // Called often in simulated time; blocks for a while when nothing is in flight, so that
    // simulated time waits for the host.
    void step(Ps now);
    bool active() const { return state_ != State::finished; }

  private:
    enum class State { running, ending, finished };

    void receive(Ps now);
    void forward(const std::vector<uint8_t> &payload, Ps now);
    void control(const std::string &text);
    void reply_to_host(const std::vector<uint8_t> &payload);
    void judge_boot();

    MgmtHost &host_;
    Check check_;
    Note note_;
    int socket_ = -1;
    uint8_t peer_[16] = {};             // sockaddr_in of the host program
    bool peer_known_ = false;
    uint8_t control_peer_[16] = {};
    State state_ = State::running;
    int in_flight_ = 0;
    Ps now_ = 0;
    Ps free_run_until_ = 0;
    bool boot_started_ = false;
    uint32_t expected_id_ = 0;
    double idle_since_ = 0;
    int relayed_ = 0;
    int answered_ = 0;
    void *configuring_ = nullptr;
    void *loaded_image_ = nullptr;
    void *loaded_id_ = nullptr;
};
