#pragma once

#include "case_file.h"
#include "mgmt_host.h"

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

struct RegisterResult {
    bool write = false;
    uint16_t address = 0;
    uint32_t data = 0;
    bool error = false;
    bool hung = false;      // no answer: no acknowledge, or no reply to the command
    Ps issued = 0;          // first ref_clk edge that saw the request on the register bus
    Ps answered = 0;        // edge that saw rb_ack
};

// The design's time base sampled every 16 ref_clk edges, to turn a stamp back into testbench time
// when PPS steps or slews the time base.
class TimeMap {
  public:
    bool bind(const std::string &name);
    bool bound() const { return handle_ != nullptr; }
    void sample(Ps now);
    int64_t testbench_ns(uint64_t design_ns) const;
    uint64_t design_ns(Ps now) const;

  private:
    void *handle_ = nullptr;
    int edges_ = 0;
    std::vector<std::pair<Ps, uint64_t>> samples_;
};

// Register accesses of the testbench. Every access goes as a UDP command through the management
// pins, unless it is marked exact: those go through the stand-in master on the register bus,
// because their check depends on the cycle in which they are made.
class RegisterPort {
  public:
    using Done = std::function<void(const RegisterResult &)>;

    RegisterPort(const CaseSpec &spec, MgmtHost::Check check, MgmtHost::Note note);

    // Binds the bus monitor at `bus_scope` (required) and the stand-in master at `stub_scope`
    // (needed only for exact accesses); returns the first bus signal missing, or "".
    std::string bind(const std::string &bus_scope, const std::string &stub_scope);

    void read(uint16_t address, Done done, Ps not_before = 0, bool urgent = false);
    void write(uint16_t address, uint32_t data, Done done = nullptr, Ps not_before = 0,
               bool urgent = false);
    void exact_read(uint16_t address, Done done, Ps not_before = 0);
    void exact_write(uint16_t address, uint32_t data, Done done, Ps not_before = 0);

    void on_ref_rise(Ps now);
    bool idle() const { return queue_.empty() && host_.idle() && !stub_active_ && exact_.empty(); }
    bool udp_idle() const { return queue_.empty() && host_.quiet(); }
    Ps latency() const { return host_.last_latency(); }

    TimeMap &time_map() { return time_map_; }
    MgmtHost &host() { return host_; }
    const MgmtHost &host() const { return host_; }
    const std::vector<BusRecord> &bus() const { return bus_; }

    static constexpr int kHangCycles = 4096;

  private:
    struct Access {
        bool write;
        uint16_t address;
        uint32_t data;
        Done done;
        Ps not_before;
    };

    void put(void *handle, uint32_t value);
    uint32_t get(void *handle);
    void monitor(Ps now);
    void step_stub(Ps now);
    void dispatch(Ps now);
    bool host_free() const { return host_.quiet(); }

    MgmtHost host_;
    MgmtHost::Check check_;
    bool map_time_ = false;
    TimeMap time_map_;

    // bus monitor at the top level
    void *bus_request_ = nullptr;
    void *bus_write_ = nullptr;
    void *bus_address_ = nullptr;
    void *bus_write_data_ = nullptr;
    void *bus_acknowledge_ = nullptr;
    void *bus_read_data_ = nullptr;
    void *bus_error_ = nullptr;
    bool request_seen_ = false;
    Ps request_start_ = 0;
    std::vector<BusRecord> bus_;

    // stand-in master
    void *stub_request_ = nullptr;
    void *stub_write_ = nullptr;
    void *stub_address_ = nullptr;
    void *stub_write_data_ = nullptr;
    void *stub_acknowledge_ = nullptr;
    void *stub_read_data_ = nullptr;
    void *stub_error_ = nullptr;
    bool stub_present_ = false;
    std::deque<Access> exact_;
    Access current_{};
    RegisterResult result_;
    bool stub_active_ = false;
    int cycles_ = 0;
    int rest_ = 0;

    std::deque<Access> queue_;
};

// Register map used by the testbench
namespace reg {
constexpr uint16_t id = 0x0000;
constexpr uint16_t scratch = 0x0004;
constexpr uint16_t release = 0x0008;
constexpr uint16_t commit = 0x000C;
constexpr uint16_t time_sec = 0x0010;
constexpr uint16_t time_ns = 0x0014;
constexpr uint16_t time_increment = 0x0018;
constexpr uint16_t pps_control = 0x001C;
constexpr uint16_t pps_status = 0x0020;
constexpr uint16_t pps_error = 0x0024;
constexpr uint16_t cell_status = 0x1000;
constexpr uint16_t free_count = 0x1004;
constexpr uint16_t alarm_clear = 0x1008;
constexpr uint16_t cell_control = 0x100C;
constexpr uint16_t lt_corrected = 0x1010;
constexpr uint16_t lt_uncorrectable = 0x1014;
constexpr uint16_t buf_parity = 0x1018;
constexpr uint16_t lt_inject = 0x101C;
constexpr uint16_t free_low = 0x1020;
constexpr uint16_t counter_control = 0x1024;
constexpr uint16_t counter_load_low = 0x1028;
constexpr uint16_t counter_load_high = 0x102C;
constexpr uint16_t port_base = 0x1100;
constexpr uint16_t port_stride = 0x80;
constexpr uint16_t lost_clock_events = 0x50;
constexpr uint16_t hist_select = 0x5000;
constexpr uint16_t hist_flags = 0x5004;
constexpr uint16_t hist_status = 0x5008;
constexpr uint16_t hist_missed = 0x500C;
constexpr uint16_t hist_layout = 0x5010;
constexpr uint16_t hist_window = 0x5800;
constexpr uint16_t link_status = 0x2000;
constexpr uint16_t credit = 0x2004;
constexpr uint16_t credit_grant = 0x2008;
constexpr uint16_t records_sent = 0x200C;
constexpr uint16_t records_filled = 0x2010;
constexpr uint16_t restarts = 0x2014;
constexpr uint32_t id_value = 0x4D430001;
} // namespace reg
