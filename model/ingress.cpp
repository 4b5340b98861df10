#include "ingress.h"

#include "bits.h"
#include <stdexcept>

Ingress::Ingress(const Config &config, const FlitPool &pool, int port)
    : config_(config), pool_(pool), port_(port)
{
    // Reset loads the owed counters, so the advertisement is ordinary credit return
    owed_[0] = 16;
    owed_[1] = port == 0 ? 14 : 16;
}

int Ingress::busy_slots(int column) const
{
    return count_ones(busy_[column]);
}

// An open packet whose last flit has left the row buffer keeps a free slot for its next flit
bool Ingress::keeps_slot(int column, int vc) const
{
    if (!open_[column][vc])
        return false;
    int slot = open_slot_[column][vc];
    return !(((busy_[column] >> slot) & 1) && slot_vc_[column][slot] == vc);
}

// VC v may take a slot only if the other VC is still left a slot afterwards, and a free one
// if it keeps one
bool Ingress::slot_allowed(int column, int vc) const
{
    int depth = config_.row_depth;
    int free_slots = depth - count_ones(busy_[column]);
    if (free_slots == 0)
        return false;
    if (!config_.slot_reservation)
        return true;
    int other_held = 0;
    for (int slot = 0; slot < depth; slot++)
        if (((busy_[column] >> slot) & 1) && slot_vc_[column][slot] != vc)
            other_held++;
    bool other_needs_free = other_held == 0 || (config_.keep_open_slot && keeps_slot(column, 1 - vc));
    return free_slots > (other_needs_free ? 1 : 0);
}

Launch Ingress::step(int rx_flit, const std::array<unsigned, 2> &freed_slots, LaunchStats &stats)
{
    // row-buffer credits are used in the cycle they arrive
    for (int column = 0; column < 2; column++) {
        if (freed_slots[column] & ~busy_[column])
            throw std::logic_error("row-buffer credit for a free slot");
        busy_[column] &= ~freed_slots[column];
    }

    // credit pulse register, first on the pins in cycle 20
    if (advertise_wait_ > 0)
        advertise_wait_--;
    for (int vc = 0; vc < 2; vc++) {
        credit_register_[vc] = owed_[vc] > 0 && advertise_wait_ == 0;
        if (credit_register_[vc])
            owed_[vc]--;
    }

    // launch arbiter
    Launch launch;
    bool waiting = false;
    bool full = false;
    bool continuing_waits = false;
    if (config_.continuing_first)
        for (int index = 0; index < 4; index++) {
            const auto &queue = queue_[index >> 1][index & 1];
            if (!queue.empty() && !pool_[queue.front()].head && slot_allowed(index >> 1, index & 1))
                continuing_waits = true;
        }
    for (int step = 0; step < 4; step++) {
        int index = (arbiter_pointer_ + step) & 3;
        int column = index >> 1;
        int vc = index & 1;
        if (queue_[column][vc].empty())
            continue;
        if (continuing_waits && pool_[queue_[column][vc].front()].head)
            continue;
        waiting = true;
        if (!slot_allowed(column, vc)) {
            if (count_ones(busy_[column]) == config_.row_depth)
                full = true;
            continue;
        }
        int slot = lowest_one(~busy_[column]);
        busy_[column] |= 1u << slot;
        slot_vc_[column][slot] = vc;
        open_[column][vc] = !pool_[queue_[column][vc].front()].tail;
        open_slot_[column][vc] = slot;
        launch.valid = true;
        launch.flit = queue_[column][vc].front();
        launch.column = column;
        launch.slot = slot;
        queue_[column][vc].pop_front();
        used_[vc]--;
        owed_[vc]++;
        arbiter_pointer_ = (index + 1) & 3;
        break;
    }
    if (launch.valid)
        stats.launches++;
    else if (waiting) {
        stats.stall_cycles++;
        if (full)
            stats.full_stall_cycles++;
    }

    // RAM write of the flit captured last cycle
    if (port_register_ >= 0) {
        const Flit &flit = pool_[port_register_];
        if (flit.head)
            open_column_[flit.vc] = column_of_port(flit.destination);
        int column = open_column_[flit.vc];
        if (++used_[flit.vc] > 16)
            throw std::logic_error("ingress buffer overrun");
        queue_[column][flit.vc].push_back(port_register_);
    }

    port_register_ = rx_flit;
    return launch;
}
