// ---------------------------------------------------------------------------
// power_bench_main.cpp  Bench run that keeps its toggle counts
// ---------------------------------------------------------------------------

#include <cmath>
#include <cstdio>
#include <memory>
#include <string>

#include "Vcyanite_sync_tb.h"
#include "verilated.h"
#include "verilated_cov.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vcyanite_sync_tb> bench{new Vcyanite_sync_tb{context.get(), "TOP"}};

    const std::string counts = context->commandArgsPlusMatch("counts=");
    if (counts.size() <= 8) {
        std::fprintf(stderr, "power_bench_main: no +counts=FILE given\n");
        return 2;
    }

    // Timing loop of a --timing build
    while (!context->gotFinish()) {
        bench->eval();
        if (!bench->eventsPending())
            break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    context->coveragep()->write(counts.substr(8).c_str());

    const double per_ns = std::pow(10.0, context->timeprecision() + 9);
    std::printf("COUNTS %s, %.3f ns\n", counts.substr(8).c_str(), context->time() * per_ns);
    return context->gotFinish() ? 0 : 1;
}
