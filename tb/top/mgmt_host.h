#pragma once

#include "case_file.h"
#include "mgmt_model.h"
#include "mgmt_pins.h"

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

// One register-bus access seen at the top level's bus, from either master.
struct BusRecord {
    bool write = false;
    uint16_t address = 0;
    uint32_t write_data = 0;
    uint32_t read_data = 0;
    bool error = false;
    Ps issued = 0;
    Ps answered = 0;
    bool stub = false;
};

struct MgmtResult {
    bool replied = false;
    MgmtFrameIn reply;
    refmodel::mgmt::Outcome outcome;
    refmodel::mgmt::Reply answer;       // parsed from the design's reply
    std::vector<BusRecord> accesses;    // management master's accesses during the job
};

struct MgmtJob {
    std::string label;
    std::vector<uint8_t> frame;
    int preamble = 7;
    int error_at = -1;
    int preamble_error = -1;
    int stop_clock_at = -1;
    Ps not_before = 0;
    Ps wait = 200 * kPsPerUs;           // for a reply after the last byte
    bool cut = false;                   // cut by a receive reset or a stopped clock
    bool flash = false;                 // accesses go to the flash target, not checked one by one
    bool reset_target = false;          // the receive reset is asserted inside this frame
    std::function<void(const MgmtResult &)> done;
};

// The host on the far side of the management PHY. It sends one frame at a time, waits for the
// reply or a quiet time, and checks every reply byte for byte against the management model.
class MgmtHost {
  public:
    using Check = std::function<void(const std::string &, bool, const std::string &)>;
    using Note = std::function<void(const std::string &)>;

    MgmtHost(const CaseSpec &spec, Check check, Note note);

    // PINS
    Ps next_time() const { return driver_.next_time(); }
    void fire(Ps now) { driver_.fire(now); }
    const MgmtReceivePins &pins() const { return driver_.pins(); }
    void observe(Ps now, bool txc, bool tx_ctl, uint8_t txd) { decoder_.observe(now, txc, tx_ctl, txd); }
    bool hold_reset() const { return hold_reset_; }

    // JOBS
    void submit(MgmtJob job, bool urgent = false);
    void step(Ps now, const std::vector<BusRecord> &bus);
    bool idle() const { return !active_ && queue_.empty(); }
    // No frame on its way and none due; jobs set for later may wait.
    bool quiet() const;
    void pause_until(Ps until) { paused_until_ = until; }

    uint32_t next_sequence() { return sequence_++; }
    MgmtJob command_job(const refmodel::mgmt::Command &command, const std::string &label);
    MgmtJob read_job(uint16_t address, int count, const std::string &label);

    // FLASH AND BOOT MODELS
    // Finds the flash and boot models under `scope` and writes the shipping image into the flash
    // and into the management model; returns false when the flash model is missing.
    bool bind_flash(const std::string &scope);

    // CASE EVENTS
    static int event_arguments(const std::string &action);
    void event(const std::string &action, const std::vector<std::string> &args, Ps now);
    void final_reads();
    void reference_reset();

    // Bad input fed to one checker: a reply byte, a reply FCS bit, the preamble, a counter, an access.
    void set_plant(const std::string &plant) { plant_ = plant; }

    refmodel::mgmt::Model &model() { return model_; }
    const refmodel::mgmt::Endpoint &endpoint() const { return host_; }
    Ps last_latency() const { return last_latency_; }
    int jobs_done() const { return jobs_done_; }

  private:
    void start(Ps now, size_t bus_mark, size_t index);
    void frame_sent(const MgmtFrameOut &frame);
    void frame_received(const MgmtFrameIn &frame);
    void finish(Ps now, const std::vector<BusRecord> &bus);
    std::vector<uint8_t> refresh_fcs(std::vector<uint8_t> frame) const;
    MgmtJob bad_frame(const std::string &kind);

    const CaseSpec &spec_;
    Check check_;
    Note note_;
    MgmtReceiveDriver driver_;
    MgmtTransmitDecoder decoder_;
    refmodel::mgmt::Model model_;
    refmodel::mgmt::Endpoint host_;
    uint32_t sequence_ = 0x100;

    std::deque<MgmtJob> queue_;
    bool active_ = false;
    MgmtJob job_;
    size_t bus_mark_ = 0;
    Ps started_ = 0;
    Ps sent_ = -1;
    Ps deadline_ = kNever;
    bool replied_ = false;
    MgmtFrameIn reply_;
    Ps paused_until_ = 0;
    Ps now_ = 0;
    Ps last_latency_ = 3 * kPsPerUs;
    int jobs_done_ = 0;
    std::vector<uint8_t> last_frame_;
    std::string plant_;
    bool planted_ = false;

    // flash
    static std::vector<uint8_t> test_image(uint32_t id, size_t body_bytes);
    void flash_update(const std::string &mode, size_t body_bytes, int cut_pages);
    void flash_shipping();
    MgmtJob flash_job(refmodel::mgmt::Command command, const std::string &label);
    void boot_expect(const std::string &image);
    uint8_t flash_byte(uint32_t address);
    void toggle_power_cycle();
    void load_shipping();
    bool shipping_loaded_ = false;
    void *flash_memory_ = nullptr;
    void *boot_image_ = nullptr;
    void *boot_id_ = nullptr;
    void *boot_configuring_ = nullptr;
    void *boot_power_cycle_ = nullptr;
    std::vector<uint8_t> shipping_image_;
    uint32_t primary_id_ = 0;
    uint32_t image_count_ = 0;

    // time read repeatedly
    void watch_time(Ps now);
    Ps watch_period_ = 0;
    Ps watch_until_ = 0;
    int watch_reads_ = 0;
    uint64_t watch_design_ = 0;
    Ps watch_at_ = 0;
    int64_t watch_offset_low_ = INT64_MAX;
    int64_t watch_offset_high_ = INT64_MIN;
    double watch_slowest_ = 1e9;
    double watch_fastest_ = -1e9;

    // management receive reset and clock stop in mid-command
    Ps reset_hold_ = 0;
    Ps reset_release_ = kNever;
    bool reset_armed_ = false;
    bool hold_reset_ = false;
    Ps clock_hold_ = 0;
    Ps clock_restart_ = kNever;
};
