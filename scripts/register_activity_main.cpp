#include <cstdio>
#include <memory>
#include <string>

#include "Vseaward_me_tb.h"
#include "Vseaward_me_tb__Dpi.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

namespace {
bool window = false;
int openings = 0;
int closings = 0;
}  // namespace

void activity_window(svBit open) {
    window = open;
    if (open) ++openings;
    else ++closings;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->threads(1);
    context->commandArgs(argc, argv);

    std::string path = context->commandArgsPlusMatch("dump=");
    if (path.empty()) {
        std::fprintf(stderr, "activity: no +dump=FILE given\n");
        return 1;
    }
    path = path.substr(std::string("+dump=").size());

    const std::unique_ptr<Vseaward_me_tb> top{new Vseaward_me_tb{context.get(), ""}};
    VerilatedVcdC dump;
    bool dumping = false;

    // SIMULATION
    // The window flag is read after each time slot, so the dump holds each
    // slot's settled values from the opening slot up to the one before closing.
    while (!context->gotFinish()) {
        top->eval();
        if (window && !dumping && openings == 1) {
            top->trace(&dump, 99);
            dump.open(path.c_str());
            dumping = true;
        }
        if (dumping && !window) {
            dump.close();
            dumping = false;
        }
        if (dumping) dump.dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (dumping) dump.close();

    // WINDOW CHECK
    if (openings != 1 || closings != 1) {
        std::fprintf(stderr, "activity: the dump window opened %d and closed %d times, expected once each\n",
                     openings, closings);
        return 1;
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "activity: the bench stopped without $finish\n");
        return 1;
    }
    return 0;
}
