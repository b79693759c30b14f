#pragma once

#include "case_file.h"
#include "counter_shadow.h"
#include "link_sink.h"
#include "pps_source.h"
#include "refmodel.h"
#include "register_port.h"
#include "rgmii_source.h"
#include "writer_probe.h"

#include <cstdint>
#include <functional>
#include <memory>
#include <string>
#include <vector>

class Vtb_top;

// Arguments of the receive delay events, or -1 for another action
int rx_delay_arguments(const std::string &action);
class VerilatedContext;
class UdpRelay;

struct BenchOptions {
    std::string case_path;
    std::string plant;                  // bad input fed to one checker, see tap_word()
    std::string stub_scope = "TOP.tb_top.dut.u_regbus_stub";
    std::string bus_scope = "TOP.tb_top.dut";
    std::string merge_probe = "TOP.tb_top.dut.u_cell_core.merge.port_off";
    std::string time_probe = "TOP.tb_top.dut.u_time_base.time_now";
    std::string counter_scope = "TOP.tb_top.dut.u_cell_core.regs";
    std::string writer_scope = "TOP.tb_top.dut.u_cell_core";
    std::string time_scope = "TOP.tb_top.dut.u_time_base";
    Ps stamp_delay = 0;                 // design's stamp minus its time at the SFD edge
    bool netlist = false;               // no stand-in master, lost clocks judged at the far end
    bool verbose = false;
    int relay_port = 0;                 // host datagrams relayed to the management pins
};

class Bench {
  public:
    Bench(const CaseSpec &spec, const BenchOptions &options, VerilatedContext *context);
    ~Bench();
    int run();

  private:
    struct LostClock {
        int port;
        Ps stop;
        uint64_t held_stamp_ns;
        Ps detect = -1;
        Ps release = -1;
        Ps cells_back = -1;
        bool polling = false;
        bool reading_status = true;
        bool judged = false;
        int free_read = -1;             // entry whose FREE_COUNT read serves this stop
        RegisterResult free_result;
        bool free_answered = false;
        unsigned free_expected = 0;     // model's free count with nothing held, at the answer
    };

    // A snapshot of the port counters read over UDP, and with [0] the frozen histograms
    struct CounterRead {
        std::string label;
        unsigned bits = 1;                  // COUNTER_CONTROL [2:0] written
        bool histograms = false;            // frozen histograms read and judged after the counters
        unsigned bins = refmodel::kHistogramBins;   // bins read of each histogram, from bin 0
        int ignored_bits = 0;               // a second write sent at once, which must be ignored
        size_t control = SIZE_MAX;          // the write in the shadow's control list
        int hist_pending = 0;
        bool hist_ok = true;
        refmodel::HistogramCopy copy;
        Ps flags_issued = 0;
        Ps flags_answered = 0;
        bool ok = true;
        size_t seen = 0;                    // shadow snapshots before the write
        size_t shadow_index = SIZE_MAX;
        int pending = 0;
        CounterShadow::Values values{};
        std::function<void(const CounterRead &)> done;
    };

    struct DelayWindow {
        Ps open = -1;                   // delay settled, frames from here on belong to it
        int tap = 0;
        bool inside = true;
        int started = 0;                // frames the port had started when it opened
        uint64_t counters[12] = {};
        int next_tap = 0;
        bool next_inside = true;
        int event_started = 0;
        Ps closed = -1;                 // at the closing event, with the frames started by then
        int frames = 0;
        bool idle = true;
    };

    // CHECKS
    void check(const std::string &name, bool ok, const std::string &detail = "");
    void note(const char *format, ...);
    void model_step(const std::string &name, size_t before);

    // STEPPING
    void advance();
    Ps next_time() const;
    void housekeeping();
    void on_ref_rise();

    // STIMULUS AND LINK
    void frame_ended(const SentFrame &frame);
    void frame_cut(const SentFrame &frame);
    void add_to_model(const SentFrame &frame);
    void tap_word(const LinkWord &word);
    void link_word(const LinkWord &word, Ps model_time);
    void link_error(Ps when, const std::string &text);

    // EVENTS
    void start_event(CaseEvent event);
    void startup();
    void calibrated(uint64_t design_ns, Ps issued, Ps answered);
    void poll_lost_clock(LostClock &lost);
    void judge_lost_clock(LostClock &lost);
    void judge_far_end();
    Ps hold_end(const refmodel::FrameState &state) const;
    int cells_possibly_held(Ps from, Ps until) const;
    void watch_merge();

    // RECEIVE DELAY SWEEP (rx_delay.cpp)
    bool delay_event(const CaseEvent &event);
    void delay_poll(int port, bool unchanged, int polls);
    void delay_move(int port, int tap);
    void delay_move_poll(int port, int tap, int started, bool busy, Ps issued, int polls);
    void delay_counters(int port, std::function<void(const uint64_t *)> done);
    void delay_copy_poll(int port, std::function<void(const uint64_t *)> done, int polls);
    void delay_judge(int port, const DelayWindow &window, const uint64_t *after);
    void delay_windows_closed();
    void check_quiet();
    void final_reads();
    void judge_stamps();
    void judge_backlogs();
    void report();

    // PORT COUNTERS
    void read_counters(const std::string &label, std::function<void(const CounterRead &)> done,
                       unsigned bits = 1, bool histograms = false, int ignored_bits = 0,
                       unsigned bins = refmodel::kHistogramBins);
    void poll_counter_copy(std::shared_ptr<CounterRead> read, int polls);
    bool judge_counter_snapshot(const CounterRead &read);
    void load_counters(CaseEvent event);
    void final_counters(const CounterRead &read);
    void judge_counter_edges();
    uint32_t control_value(bool flush) const { return uint32_t(port_reset_ << 8) | (flush ? 1u : 0u); }
    int other_cells(int port) const;
    bool quiet(Ps span) const;

    // HISTOGRAMS (bench_histograms.cpp)
    void feed_writer();
    uint64_t cycle_at(Ps time) const;
    void histogram_event(CaseEvent event);
    void read_histograms(std::shared_ptr<CounterRead> read);
    void read_histogram_flags(std::shared_ptr<CounterRead> read);
    void judge_histograms(const CounterRead &read);
    void check_histogram_layout();
    void report_histograms();

    const CaseSpec &spec_;
    BenchOptions options_;
    VerilatedContext *context_;
    std::unique_ptr<Vtb_top> top_;
    std::unique_ptr<UdpRelay> relay_;

    Ps now_ = 0;
    Ps ref_next_ = 0;
    bool ref_level_ = false;
    bool ref_rose_ = false;
    int64_t ref_edges_ = 0;
    Ps housekeeping_next_ = 0;
    Ps watch_next_ = kNever;
    void *merge_off_ = nullptr;
    Ps board_release_ = 200 * kPsPerNs;

    RgmiiPins pins_;
    std::vector<std::unique_ptr<RgmiiSource>> sources_;
    LinkDecoder decoder_;
    FarEnd far_end_;
    RegisterPort registers_;
    PpsSource pps_;
    std::vector<Ps> pps_rises_;
    std::unique_ptr<refmodel::Checker> model_;
    TimeProbe time_probe_;
    std::vector<double> sfd_design_;    // time base at each model frame's SFD, NaN if unknown
    std::vector<Ps> sfd_time_;
    std::vector<SentFrame> early_frames_;
    int64_t stamp_offset_ns_ = 0;
    Ps calibration_spread_ = 0;

    std::vector<CaseEvent> events_;
    size_t next_event_ = 0;
    uint8_t port_reset_ = 0;
    bool hold_cell_ = false;
    bool hold_link_ = false;
    bool hold_ref_ = false;
    bool stopped_[8] = {};
    uint32_t stops_since_reset_[8] = {};
    uint32_t single_injections_ = 0;
    uint32_t double_injections_ = 0;
    uint32_t link_resets_ = 0;
    std::pair<Ps, Ps> pending_cell_reset_{-1, -1};
    Ps pending_cell_release_ = -1;
    std::vector<LostClock> lost_;
    DelayWindow delay_windows_[8];
    bool quiet_checked_ = false;
    Ps quiet_after_ = 0;
    Ps init_done_at_ = -1;

    // plant state
    int tap_record_ = 0;
    int tap_words_left_ = 0;
    std::vector<LinkWord> tap_held_;
    bool frame_planted_ = false;
    bool credit_planted_ = false;

    // results
    size_t accounted_ = 0;
    int passed_ = 0;
    int failed_ = 0;
    std::vector<std::string> failures_;
    std::vector<std::string> notes_;
    uint64_t frames_sent_[8] = {};
    enum class Phase { traffic, settle, final_reads, done } phase_ = Phase::traffic;
    Ps final_deadline_ = 0;
    int final_pending_ = 0;
    uint64_t final_counters_[8][12] = {};  // events since the cell reset, loads taken out
    uint64_t final_raw_[8][12] = {};       // as read from the copy

    CounterShadow shadow_;
    WriterProbe writer_probe_;
    size_t writer_fed_ = 0;
    size_t controls_fed_ = 0;
    std::vector<int> control_freeze_;       // model freeze of each shadow control, or -1
    bool histograms_present_ = false;       // the image has the histogram unit
    bool layout_checked_ = false;
    int freezes_judged_ = 0;
    int freezes_unread_ = 0;
    int freezes_full_ = 0;
    int freezes_dropped_ = 0;
    int histograms_equal_ = 0;
    int histograms_undecided_ = 0;
    uint32_t final_missed_ = 0;
    bool writer_planted_ = false;
    bool hist_after_reset_ = false;
    Ps freeze_read_end_ = -1;
    bool counters_busy_ = false;
    int counter_snapshots_ = 0;
    int snapshots_write_edge_ = 0;          // snapshots with an event in the write cycle
    int snapshots_next_edge_ = 0;           // and in the cycle after it
    uint32_t final_free_ = 0;
    uint32_t final_status_ = 0;
    uint32_t final_uncorrectable_ = 0;
    uint32_t final_corrected_ = 0;
    uint32_t final_records_sent_ = 0;
    uint32_t final_filled_ = 0;
    uint32_t final_restarts_ = 0;
};
