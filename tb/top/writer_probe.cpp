#include "writer_probe.h"

#include "vpi_user.h"

namespace {

constexpr int kPorts = 8;
constexpr int kWordBits = 72;

void *handle(const std::string &name)
{
    return vpi_handle_by_name(const_cast<PLI_BYTE8 *>(name.c_str()), nullptr);
}

uint32_t scalar(void *source)
{
    s_vpi_value value;
    value.format = vpiIntVal;
    vpi_get_value(static_cast<vpiHandle>(source), &value);
    return uint32_t(value.value.integer);
}

uint32_t bits(const s_vpi_vecval *vector, int from, int width)
{
    uint32_t result = 0;
    for (int bit = 0; bit < width; bit++) {
        int index = from + bit;
        result |= ((uint32_t(vector[index / 32].aval) >> (index % 32)) & 1u) << bit;
    }
    return result;
}

} // namespace

std::string WriterProbe::bind(const std::string &scope)
{
    struct {
        const char *name;
        void **target;
    } signals[] = {{"clk", &clk_},         {"rst", &rst_},         {"xf_valid", &valid_},
                   {"xf_pop", &pop_},      {"xf_data", &data_},    {"xf_in_reset", &in_reset_},
                   {"port_down", &down_},  {"flush", &flush_}};
    for (auto &signal : signals) {
        std::string name = scope + "." + signal.name;
        *signal.target = handle(name);
        if (!*signal.target)
            return name;
    }
    bound_ = true;
    return "";
}

// As in the counter shadow, the values seen at the falling edge are those that the next rising
// edge takes.
void WriterProbe::step(Ps now)
{
    if (!bound_)
        return;
    int level = int(scalar(clk_) & 1);
    if (level == clk_level_)
        return;
    if (level == 0)
        capture();
    else if (clk_level_ == 0 && captured_)
        cycle(now);
    clk_level_ = level;
}

void WriterProbe::capture()
{
    rst_in_ = scalar(rst_) & 1;
    take_ = scalar(valid_) & scalar(pop_) & 0xFF;
    off_in_ = (scalar(down_) | scalar(in_reset_)) & 0xFF;
    flush_in_ = scalar(flush_) & 1;
    if (take_) {
        s_vpi_value value;
        value.format = vpiVectorVal;
        vpi_get_value(static_cast<vpiHandle>(data_), &value);
        for (int port = 0; port < kPorts; port++) {
            if (!((take_ >> port) & 1))
                continue;
            int base = port * kWordBits;
            words_[port] = uint64_t(bits(value.value.vector, base, 32)) |
                           uint64_t(bits(value.value.vector, base + 32, 32)) << 32;
            tags_[port] = bits(value.value.vector, base + 70, 2);
        }
    }
    captured_ = true;
}

void WriterProbe::cycle(Ps now)
{
    uint64_t cycle = cycles_++;
    if (rst_in_) {
        if (!in_reset_before_)
            events_.push_back({Kind::reset, -1, 0, cycle, now});
        in_reset_before_ = true;
        return;
    }
    in_reset_before_ = false;

    for (int port = 0; port < kPorts; port++) {
        bool off = (off_in_ >> port) & 1;
        if (off != bool((off_before_ >> port) & 1))
            events_.push_back({off ? Kind::off : Kind::on, port, 0, cycle, now});
        if (!((take_ >> port) & 1))
            continue;
        if (tags_[port] == 1) {
            starts_++;
            events_.push_back({Kind::start, port, words_[port], cycle, now});
        } else if (tags_[port] == 2) {
            events_.push_back({Kind::end, port, words_[port], cycle, now});
        }
    }
    off_before_ = off_in_;
    if (flush_in_)
        events_.push_back({Kind::flush, -1, 0, cycle, now});
}
