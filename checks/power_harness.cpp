// ====================================================================
// power_harness.cpp
// Testbench driver writing activity up to a given time
// ====================================================================

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

// The SAIF file is always opened at time 0, because the writer counts
// state durations from time 0 even when it is opened later, and a second
// writer on the same model misses the changes that the first has seen.
// A window is therefore the difference of two runs with their own cuts.
int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get());

    // The matcher returns one shared buffer, so each answer is copied.
    const std::string file_arg = context->commandArgsPlusMatch("saif_file=");
    const std::string until_arg = context->commandArgsPlusMatch("saif_until_ns=");
    const std::string file = file_arg.empty() ? "" : file_arg.substr(std::string("+saif_file=").size());
    const double until_ns = until_arg.empty() ? -1.0
        : std::atof(until_arg.substr(std::string("+saif_until_ns=").size()).c_str());
    if (file.empty() != (until_ns < 0.0)) {
        std::fprintf(stderr, "power_harness: +saif_file and +saif_until_ns go together\n");
        return 2;
    }

    // Time is counted in the model's precision, not in ps.
    double ticks_per_ns = 1.0;
    for (int exponent = context->timeprecision(); exponent < -9; exponent++)
        ticks_per_ns *= 10.0;
    std::unique_ptr<VerilatedSaifC> saif;
    const uint64_t until_ticks = static_cast<uint64_t>(until_ns * ticks_per_ns + 0.5);
    if (!file.empty()) {
        saif = std::make_unique<VerilatedSaifC>();
        top->trace(saif.get(), 99);
        saif->open(file.c_str());
    }

    // Run to the end of the test, or to the cut
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (saif) {
            saif->dump(now);
            if (now >= until_ticks) {
                saif->close();
                std::printf("SAIF %s from 0 to %.3f ns\n", file.c_str(), now / ticks_per_ns);
                top->final();
                return 0;
            }
        }
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    if (saif) {
        std::fprintf(stderr, "power_harness: the run ended before %.3f ns\n", until_ns);
        saif->close();
        return 1;
    }
    return context->gotFinish() ? 0 : 1;
}
