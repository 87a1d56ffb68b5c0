#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vchan_recovery.h"
#include "verilated.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vchan_recovery>(context.get());
    if (argc < 3) {
        std::fprintf(stderr, "usage: harness STIMULUS OUTPUT\n");
        return 2;
    }
    FILE* in = std::fopen(argv[1], "r");
    FILE* out = std::fopen(argv[2], "w");
    if (!in || !out) {
        std::fprintf(stderr, "cannot open files\n");
        return 2;
    }

    // Reset with lclk edges on the odd wclk edges, as in the stimulus.
    dut->wclk = 0;
    dut->lclk = 0;
    dut->eval();
    for (int edge = -4; edge < 0; edge++) {
        dut->cmp_data = 0;
        dut->cmp_valid = 0;
        dut->wrst_n = 0;
        dut->lrst_n = 0;
        dut->loop_cfg = 0;
        dut->wclk = 1;
        dut->lclk = (edge & 1) ? 1 : 0;
        dut->eval();
        dut->wclk = 0;
        dut->lclk = 0;
        dut->eval();
    }

    unsigned data, valid, wrst, lrst, cfg;
    long edge = 0;
    while (std::fscanf(in, "%x %x %x %x %x", &data, &valid, &wrst, &lrst, &cfg) == 5) {
        dut->cmp_data = data;
        dut->cmp_valid = valid;
        dut->wrst_n = wrst;
        dut->lrst_n = lrst;
        dut->loop_cfg = cfg;
        bool lclk_edge = edge & 1;
        dut->wclk = 1;
        dut->lclk = lclk_edge;
        dut->eval();
        if (lclk_edge) {
            std::fprintf(out, "%05x %02x %x %04x %04x\n", dut->bits, dut->bit_count,
                         dut->locked, dut->phase_status, dut->freq_status);
        }
        dut->wclk = 0;
        dut->lclk = 0;
        dut->eval();
        edge++;
    }
    std::fclose(in);
    std::fclose(out);
    dut->final();
    return 0;
}
