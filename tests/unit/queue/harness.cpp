#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>

#include "Vtop_fail_queue.h"
#include "verilated.h"

struct Record {
    uint32_t data[3];  // fail_data, bits 71:0
    uint32_t stamp;
};

struct Phase {
    int cycles;
    double push;   // chance of a record in a cycle
    double take;   // chance that the writer takes the head
    bool throttle; // the sender holds back while its copy of fail_ready is low
};

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vtop_fail_queue>(context.get());
    std::mt19937 random(7);
    std::uniform_real_distribution<double> chance(0.0, 1.0);

    // RESET
    dut->clk = 0;
    dut->rst_n = 0;
    dut->scan_en = 0;
    // The queue drops the records of a deselected channel at its input. This
    // check keeps the channel selected throughout.
    dut->select = 1;
    dut->fail_valid = 0;
    dut->timestamp = 0;
    dut->record_take = 0;
    for (int word = 0; word < 3; word++)
        dut->fail_data[word] = 0;
    dut->eval();
    for (int n = 0; n < 4; n++) {
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
    }
    dut->rst_n = 1;
    dut->eval();

    // TRAFFIC
    // Every input changes just after the falling edge and holds through the
    // rising edge that samples it. The queue must take the values at the rising
    // edge, so a write on the wrong edge stores the previous cycle's record.
    const Phase phases[] = {
        {2000, 0.3, 0.9, true},
        {2000, 0.9, 0.2, true},
        {2000, 1.0, 0.0, true},
        {2000, 1.0, 1.0, true},
        {2000, 0.8, 0.1, false},
        {2000, 0.5, 0.5, false},
        {2000, 0.1, 0.05, true},
    };
    std::deque<Record> model;
    bool ready_copy = false;
    bool ready = false;  // cleared by the reset until the first edge
    uint32_t cycle = 0;
    long pushed = 0, taken = 0, dropped = 0, full_cycles = 0, checked = 0;
    int failures = 0;

    for (const Phase& phase : phases) {
        for (int n = 0; n < phase.cycles; n++, cycle++) {
            // INPUTS, AFTER THE FALLING EDGE
            Record record;
            for (int word = 0; word < 3; word++)
                record.data[word] = random();
            record.data[2] &= 0xFF;
            record.stamp = cycle;
            bool push = chance(random) < phase.push && (ready_copy || !phase.throttle);
            bool take = dut->record_valid && chance(random) < phase.take;
            dut->fail_valid = push;
            for (int word = 0; word < 3; word++)
                dut->fail_data[word] = record.data[word];
            dut->timestamp = record.stamp;
            dut->record_take = take;
            dut->eval();

            // OUTPUTS BEFORE THE RISING EDGE
            bool valid = !model.empty();
            if (dut->record_valid != valid || dut->fail_ready != ready) {
                if (failures < 8)
                    std::printf("FAIL cycle %u: record_valid %d, fail_ready %d, expected %d and %d\n",
                                cycle, dut->record_valid, dut->fail_ready, valid, ready);
                failures++;
            }
            if (valid) {
                const Record& head = model.front();
                uint32_t data[3] = {dut->record_data[0], dut->record_data[1], dut->record_data[2] & 0xFF};
                uint32_t stamp = (dut->record_data[2] >> 8) | (dut->record_data[3] << 24);
                checked++;
                if (data[0] != head.data[0] || data[1] != head.data[1] || data[2] != head.data[2]
                    || stamp != head.stamp) {
                    if (failures < 8)
                        std::printf("FAIL cycle %u: record stamp %u, fail_data 0x%02x%08x%08x, "
                                    "expected stamp %u, fail_data 0x%02x%08x%08x\n",
                                    cycle, stamp, data[2], data[1], data[0],
                                    head.stamp, head.data[2], head.data[1], head.data[0]);
                    failures++;
                }
            }

            // RISING EDGE
            if (model.size() == 8)
                full_cycles++;
            bool full = model.size() == 8;
            if (take) {
                model.pop_front();
                taken++;
            }
            if (push && full)
                dropped++;
            else if (push) {
                model.push_back(record);
                pushed++;
            }
            ready_copy = dut->fail_ready;
            ready = model.size() <= 4;
            dut->clk = 1;
            dut->eval();

            // FALLING EDGE
            dut->clk = 0;
            dut->eval();
        }
    }

    std::printf("%u cycles: %ld records queued, %ld taken, %ld dropped at a full queue, "
                "%ld cycles full, %ld heads checked\n",
                cycle, pushed, taken, dropped, full_cycles, checked);
    dut->final();
    if (failures) {
        std::printf("QUEUE FAIL (%d)\n", failures);
        return 1;
    }
    std::printf("QUEUE PASS\n");
    return 0;
}
