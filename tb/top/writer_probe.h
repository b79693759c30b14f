#pragma once

#include "case_file.h"

#include <cstdint>
#include <string>
#include <vector>

// Words that the ingress writers take from their crossing FIFOs, read at the inputs of cell_core
// in every cell cycle, with the writers' own controls: the port off (down or its FIFO in reset),
// the flush and the cell reset.
class WriterProbe {
  public:
    enum class Kind { start, end, off, on, flush, reset };

    struct Event {
        Kind kind;
        int port;
        uint64_t word;          // stamp of a start word, payload of an end word
        uint64_t cycle;
        Ps time;
    };

    // Binds the inputs of cell_core at `scope`; returns the first one missing, or "".
    std::string bind(const std::string &scope);
    bool bound() const { return bound_; }

    // Called after every evaluation of the model; new events are appended to events().
    void step(Ps now);

    std::vector<Event> &events() { return events_; }
    uint64_t cycles() const { return cycles_; }
    uint64_t starts() const { return starts_; }

  private:
    void capture();
    void cycle(Ps now);

    void *clk_ = nullptr;
    void *rst_ = nullptr;
    void *valid_ = nullptr;
    void *pop_ = nullptr;
    void *data_ = nullptr;
    void *in_reset_ = nullptr;
    void *down_ = nullptr;
    void *flush_ = nullptr;
    bool bound_ = false;

    int clk_level_ = -1;
    bool captured_ = false;
    bool rst_in_ = false;
    uint32_t take_ = 0;
    uint32_t off_in_ = 0;
    bool flush_in_ = false;
    uint64_t words_[8] = {};
    uint64_t tags_[8] = {};

    bool in_reset_before_ = false;
    uint32_t off_before_ = 0;
    uint64_t cycles_ = 0;
    uint64_t starts_ = 0;
    std::vector<Event> events_;
};
