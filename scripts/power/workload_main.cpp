#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// WINDOW REQUESTS FROM THE BENCH
static int window_request = -1;

extern "C" void power_window_mark(int open) { window_request = open; }

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto bench = std::make_unique<Vbench>(context.get(), "");

    const std::string match = context->commandArgsPlusMatch("saif=");
    if (match.empty()) {
        std::fprintf(stderr, "workload: no +saif=FILE given\n");
        return 2;
    }
    const std::string saif_file = match.substr(std::strlen("+saif="));
    const std::string scope_match = context->commandArgsPlusMatch("scope=");
    if (scope_match.empty()) {
        std::fprintf(stderr, "workload: no +scope=TOP.INSTANCE given\n");
        return 2;
    }
    const std::string scope = scope_match.substr(std::strlen("+scope="));

    // The trace starts at zero when the window opens, so that the SAIF's
    // duration and toggle counts cover the load window alone.
    // Only the chip is traced, which keeps the trace small. The bench's
    // scopes still appear, empty, and the run scripts remove them.
    VerilatedSaifC saif;
    bench->trace(&saif, 99);
    saif.dumpvars(99, scope);
    uint64_t start = 0;
    bool tracing = false;
    bool traced = false;

    while (!context->gotFinish()) {
        bench->eval();
        if (window_request == 1 && !traced) {
            start = context->time();
            saif.open(saif_file.c_str());
            tracing = true;
            traced = true;
        }
        if (tracing) saif.dump(context->time() - start);
        if (window_request == 0 && tracing) {
            saif.close();
            tracing = false;
            std::printf("POWER saif_ps %llu\n", static_cast<unsigned long long>(context->time() - start));
        }
        window_request = -1;
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }

    bench->final();
    if (tracing) {
        saif.close();
        std::printf("POWER window still open at the end of the run\n");
        return 1;
    }
    if (!traced) {
        std::printf("POWER window never opened\n");
        return 1;
    }
    return 0;
}
