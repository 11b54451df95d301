#include <cstdio>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), "TOP"}};

    // DUMP
    // Only the block's nets are dumped. The power analysis picks the run's steady window from it.
    const std::string found = context->commandArgsPlusMatch("dump_file=");
    const std::string prefix = "+dump_file=";
    if (found.size() <= prefix.size()) {
        std::fprintf(stderr, "DUMP needs +dump_file=NAME\n");
        return 2;
    }
    VerilatedVcdC dump;
    dump.dumpvars(99, "TOP.knutsford_qm_tb.dut");
    bench->trace(&dump, 99);
    dump.open(found.substr(prefix.size()).c_str());

    // SIMULATION
    while (!context->gotFinish()) {
        bench->eval();
        dump.dump(context->time());
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    dump.close();

    if (!context->gotFinish()) {
        std::fprintf(stderr, "DUMP the run stopped with no events left, before $finish\n");
        return 3;
    }
    return 0;
}
