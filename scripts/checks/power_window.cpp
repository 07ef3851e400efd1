// ----------------------------------------------------------------------
// power_window.cpp     Bench main that writes SAIF for one window
// ----------------------------------------------------------------------
// The window is given in ns as WINDOW_FROM_NS and WINDOW_TO_NS, the file
// as WINDOW_SAIF. Without them the bench runs untraced and only prints
// its FIGURE lines, which name the windows.

#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Varc_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Varc_tb>(context.get(), "arc_tb");

    // Time steps of the bench's precision per ns
    double steps_per_ns = 1.0;
    for (int exponent = context->timeprecision(); exponent < -9; ++exponent) steps_per_ns *= 10.0;

    const char* from_text = std::getenv("WINDOW_FROM_NS");
    const char* to_text = std::getenv("WINDOW_TO_NS");
    const char* saif_name = std::getenv("WINDOW_SAIF");
    const bool windowed = from_text && to_text && saif_name;
    const uint64_t from = windowed ? static_cast<uint64_t>(std::atof(from_text) * steps_per_ns) : 0;
    const uint64_t to = windowed ? static_cast<uint64_t>(std::atof(to_text) * steps_per_ns) : 0;
    if (windowed && to <= from) {
        std::fprintf(stderr, "power_window: empty window %s to %s ns\n", from_text, to_text);
        return 2;
    }

    std::unique_ptr<VerilatedSaifC> trace;
    bool traced = false;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (windowed && !traced && now >= from) {
            trace = std::make_unique<VerilatedSaifC>();
            bench->trace(trace.get(), 99);
            trace->open(saif_name);
            traced = true;
        }
        if (trace) {
            trace->dump(now);
            if (now >= to) {
                trace->close();
                trace.reset();
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }

    // A window that the run never reached or never closed gives no activity
    if (windowed && (!traced || trace)) {
        std::fprintf(stderr, "power_window: the run ended at %llu, outside the window\n",
                     static_cast<unsigned long long>(context->time()));
        return 1;
    }
    bench->final();
    return context->gotFinish() ? 0 : 1;
}
