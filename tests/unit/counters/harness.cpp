#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vchan_compare.h"
#include "verilated.h"

// Every cycle compares one half-word in which all 16 cared bits fail, with the
// fail log throttle low, so COMPARED_BITS and FAIL_BITS grow by 16 a cycle and
// reach 2^32 after 2^28 cycles.
static void cycle(Vchan_compare* dut) {
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vchan_compare>(context.get());

    // RESET AND START
    dut->clk = 0;
    dut->rst_n = 0;
    dut->run = 1;
    dut->start = 0;
    dut->pair_valid = 0;
    dut->pair_received = 0xFFFF;
    dut->pair_expected = 0x0000;
    dut->pair_care = 0xFFFF;
    dut->pair_index = 0;
    dut->done = 0;
    dut->timed_out = 0;
    dut->overflow = 0;
    dut->underflow = 0;
    dut->starve = 0;
    dut->locked = 1;
    dut->bit_count = 16;
    dut->fail_ready = 0;
    dut->eval();
    for (int n = 0; n < 4; n++)
        cycle(dut.get());
    dut->rst_n = 1;
    dut->start = 1;
    cycle(dut.get());
    dut->start = 0;

    // COUNT
    // The counters register one cycle after the half-word, so the value after
    // cycle n counts n - 1 half-words.
    const uint64_t saturating = 1ull << 28;
    const uint64_t last = saturating + 64;
    dut->pair_valid = 1;
    int failures = 0;
    for (uint64_t n = 1; n <= last; n++) {
        cycle(dut.get());
        uint64_t counted = n - 1;
        uint64_t expected_bits = 16 * counted;
        uint32_t expected = expected_bits > 0xFFFFFFFFull ? 0xFFFFFFFFu : uint32_t(expected_bits);
        bool check = counted + 3 >= saturating || (n & 0xFFFFF) == 0;
        if (check && (dut->compared_bits != expected || dut->fail_bits != expected)) {
            if (failures < 8)
                std::printf("FAIL after %llu half-words: COMPARED_BITS 0x%08x, FAIL_BITS 0x%08x, expected 0x%08x\n",
                            (unsigned long long)counted, dut->compared_bits, dut->fail_bits, expected);
            failures++;
        }
        if (check && (dut->fail_cycles != uint32_t(counted) || dut->lost_records != uint32_t(counted))) {
            if (failures < 8)
                std::printf("FAIL after %llu half-words: FAIL_CYCLES %u, LOST_RECORDS %u\n",
                            (unsigned long long)counted, dut->fail_cycles, dut->lost_records);
            failures++;
        }
    }
    std::printf("%llu half-words: COMPARED_BITS 0x%08x, FAIL_BITS 0x%08x, FAIL_CYCLES %u, LOST_RECORDS %u\n",
                (unsigned long long)(last - 1), dut->compared_bits, dut->fail_bits, dut->fail_cycles, dut->lost_records);
    dut->final();
    if (failures) {
        std::printf("COUNTERS FAIL (%d)\n", failures);
        return 1;
    }
    std::printf("COUNTERS PASS\n");
    return 0;
}
