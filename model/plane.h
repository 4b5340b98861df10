// The plane at its pins: 32 ingresses, row buffers, two column allocators, tx registers
#pragma once

#include <array>
#include <deque>
#include <vector>

#include "config.h"
#include "flit.h"
#include "ingress.h"
#include "scheduler.h"

struct PlanePins {
    std::array<int, 32> flit;                      // rx in, tx out; -1 when idle
    std::array<std::array<bool, 2>, 32> credit{}; // tx_credit in, rx_credit out
    PlanePins() { flit.fill(-1); }
};

struct PlaneStats {
    LaunchStats launch;
    AllocationStats allocation;
    long slot_cycles = 0; // busy slots summed over (port, column) and cycles
    long buffered_cycles = 0;
};

class Plane {
public:
    Plane(const Config &config, const FlitPool &pool);

    long cycle() const { return cycle_; }
    PlanePins outputs() const;
    void step(const PlanePins &inputs, bool diagnostics);

    PlaneStats stats;

private:
    struct Transfer {
        long cycle;
        int column;
        int port;
        int slot;
        int flit;
        int output;
    };

    struct EgressCredit {
        long cycle;
        int port;
        int vc;
    };

    static constexpr int ring = 8;

    const Config &config_;
    const FlitPool &pool_;
    long cycle_ = 0;

    std::vector<Ingress> ingress_;
    std::vector<ColumnScheduler> scheduler_;
    std::array<std::array<std::array<int, max_depth>, 32>, 2> row_buffer_;
    std::array<std::array<unsigned, 2>, 32> slot_credit_{};

    std::deque<Transfer> descriptors_; // registered in the scheduler at the end of `cycle`
    std::deque<Transfer> writes_;      // row-buffer writes at the end of `cycle`
    std::deque<Transfer> reads_;       // row-buffer reads in `cycle`
    std::deque<EgressCredit> egress_;  // added to the counters at the end of `cycle`
    std::array<std::array<int, 32>, ring> tx_;
};
