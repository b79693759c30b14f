#include "bench.h"

#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <memory>
#include <string>

int main(int argc, char **argv)
{
    BenchOptions options;
    std::string coverage;
    for (int i = 1; i < argc; i++) {
        auto value = [&](const char *name) -> const char * {
            if (std::strcmp(argv[i], name) != 0 || i + 1 >= argc)
                return nullptr;
            return argv[++i];
        };
        if (const char *text = value("--case"))
            options.case_path = text;
        else if (const char *text = value("--plant"))
            options.plant = text;
        else if (const char *text = value("--stub"))
            options.stub_scope = text;
        else if (const char *text = value("--stamp-delay"))
            options.stamp_delay = parse_time(text);
        else if (const char *text = value("--relay"))
            options.relay_port = std::atoi(text);
        else if (const char *text = value("--coverage"))
            coverage = text;
        else if (std::strcmp(argv[i], "--netlist") == 0)
            options.netlist = true;
        else if (std::strcmp(argv[i], "--verbose") == 0)
            options.verbose = true;
    }

    static const char *const plants[] = {"", "byte", "swap", "late", "frame", "free",
                                         "counter", "stamp", "credit", "lost", "after", "status",
                                         "mgmt_byte", "mgmt_fcs", "mgmt_preamble", "mgmt_counter",
                                         "mgmt_access", "mgmt_lost", "time_back", "mgmt_gap",
                                         "mgmt_short", "mgmt_tx_er", "mgmt_sfd", "mgmt_cut",
                                         "mgmt_replay", "flash_target", "flash_byte", "stamp16",
                                         "backlog", "noprobe", "release", "lost_free", "shadow_event",
                                         "snapshot_late", "snapshot_early", "shadow_load",
                                         "delay_write", "hist_bin", "hist_count", "writer_stamp"};
    bool known = false;
    for (const char *plant : plants)
        known = known || options.plant == plant;
    if (options.case_path.empty() || !known) {
        std::fprintf(stderr, "usage: %s --case FILE [--plant byte|swap|late|frame|free|counter|"
                             "stamp|credit|lost|after|status|mgmt_byte|mgmt_fcs|mgmt_preamble|mgmt_counter|mgmt_access|mgmt_lost|time_back|mgmt_gap|mgmt_short|"
                             "mgmt_tx_er|mgmt_sfd|mgmt_cut|mgmt_replay|flash_target|flash_byte|stamp16|backlog|noprobe|"
                             "release|lost_free|shadow_event|snapshot_late|snapshot_early|shadow_load|delay_write|"
                             "hist_bin|hist_count|writer_stamp] "
                             "[--stub SCOPE] [--stamp-delay TIME] [--netlist] [--verbose]\n",
                     argv[0]);
        std::printf("0 passed, 1 failed\n");
        return 2;
    }

    try {
        CaseSpec spec = load_case(options.case_path);
        auto context = std::make_unique<VerilatedContext>();
        context->commandArgs(argc, argv);
        context->timeunit(-12);
        context->timeprecision(-12);
#if !VM_COVERAGE
        if (!coverage.empty()) {
            std::printf("coverage asked for, but this simulator was built without it\n");
            std::printf("0 passed, 1 failed\n");
            return 2;
        }
#endif

        // Coverage counters live in the model, so they are written before the bench goes.
        Bench bench(spec, options, context.get());
        int status = bench.run();
#if VM_COVERAGE
        if (!coverage.empty())
            context->coveragep()->write(coverage.c_str());
#endif
        return status;
    } catch (const std::exception &error) {
        std::fprintf(stderr, "error: %s\n", error.what());
        std::printf("0 passed, 1 failed\n");
        return 2;
    }
}
