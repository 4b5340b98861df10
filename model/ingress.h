// One port's ingress: port register, RAM with VOQs, launch arbiter, slot and credit state
#pragma once

#include <array>
#include <deque>

#include "config.h"
#include "flit.h"

struct Launch {
    bool valid = false;
    int flit = -1;
    int column = 0;
    int slot = 0;
};

struct LaunchStats {
    long launches = 0;
    long stall_cycles = 0;      // a VOQ head waits and nothing launches
    long full_stall_cycles = 0; // of those, every slot of the wanted column is busy
};

class Ingress {
public:
    Ingress(const Config &config, const FlitPool &pool, int port);

    // Registered outputs in this cycle
    bool credit_pulse(int vc) const { return credit_register_[vc]; }

    // One clock cycle; freed_slots holds the row-buffer credits arriving in this cycle
    Launch step(int rx_flit, const std::array<unsigned, 2> &freed_slots, LaunchStats &stats);

    int busy_slots(int column) const;
    int buffered(int vc) const { return used_[vc]; }

private:
    bool keeps_slot(int column, int vc) const;
    bool slot_allowed(int column, int vc) const;

    const Config &config_;
    const FlitPool &pool_;
    int port_;

    int port_register_ = -1;
    std::array<int, 2> used_{};
    std::array<std::array<std::deque<int>, 2>, 2> queue_; // [column][vc]
    std::array<int, 2> open_column_{};
    int arbiter_pointer_ = 0;

    std::array<unsigned, 2> busy_{};                   // per column, bit per slot
    std::array<std::array<int, max_depth>, 2> slot_vc_{};
    std::array<std::array<bool, 2>, 2> open_{};        // [column][vc]: a non-tail flit launched, tail not yet
    std::array<std::array<int, 2>, 2> open_slot_{};    // slot of that VC's last launch to the column
    int advertise_wait_ = 20; // cycle 0 of the model is cycle 0 of the release

    std::array<int, 2> owed_{};
    std::array<bool, 2> credit_register_{};
};
