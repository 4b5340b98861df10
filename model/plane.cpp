#include "plane.h"

#include <stdexcept>

Plane::Plane(const Config &config, const FlitPool &pool) : config_(config), pool_(pool)
{
    for (int port = 0; port < 32; port++)
        ingress_.emplace_back(config, pool, port);
    for (int column = 0; column < 2; column++)
        scheduler_.emplace_back(config, column);
    for (auto &column : row_buffer_)
        for (auto &input : column)
            input.fill(-1);
    for (auto &cycle : tx_)
        cycle.fill(-1);
}

PlanePins Plane::outputs() const
{
    PlanePins pins;
    pins.flit = tx_[cycle_ % ring];
    for (int port = 0; port < 32; port++)
        for (int vc = 0; vc < 2; vc++)
            pins.credit[port][vc] = ingress_[port].credit_pulse(vc);
    return pins;
}

void Plane::step(const PlanePins &inputs, bool diagnostics)
{
    long now = cycle_;

    // row-buffer reads and subswitch
    while (!reads_.empty() && reads_.front().cycle == now) {
        const Transfer &read = reads_.front();
        if (row_buffer_[read.column][read.port][read.slot] != read.flit)
            throw std::logic_error("row-buffer entry overwritten before it was read");
        int &tx = tx_[(now + 2) % ring][read.output];
        if (tx >= 0)
            throw std::logic_error("two flits for one output in one cycle");
        tx = read.flit;
        reads_.pop_front();
    }

    // ingress
    for (int port = 0; port < 32; port++) {
        if (diagnostics) {
            stats.slot_cycles += ingress_[port].busy_slots(0) + ingress_[port].busy_slots(1);
            stats.buffered_cycles += ingress_[port].buffered(0) + ingress_[port].buffered(1);
        }
        Launch launch = ingress_[port].step(inputs.flit[port], slot_credit_[port], stats.launch);
        if (!launch.valid)
            continue;
        int output = output_index(pool_[launch.flit].destination);
        descriptors_.push_back({now + 1, launch.column, port, launch.slot, launch.flit, output});
        writes_.push_back({now + 2, launch.column, port, launch.slot, launch.flit, output});
    }

    // allocation
    std::array<std::array<unsigned, 2>, 32> slot_credit{};
    std::vector<Grant> grants;
    std::array<unsigned, 32> credits;
    for (int column = 0; column < 2; column++) {
        scheduler_[column].step(now, diagnostics, grants, credits, stats.allocation);
        for (const Grant &grant : grants) {
            int port = port_of_input(grant.input);
            int output = port_of_output(column, grant.output);
            reads_.push_back({now + 2, column, port, grant.slot, grant.flit, output});
        }
        for (int input = 0; input < 32; input++)
            slot_credit[port_of_input(input)][column] = credits[input];
    }

    // egress credits: tile register, scheduler register, counter
    for (int port = 0; port < 32; port++)
        for (int vc = 0; vc < 2; vc++)
            if (inputs.credit[port][vc])
                egress_.push_back({now + config_.egress_credit_delay - 1, port, vc});

    // end of cycle
    while (!descriptors_.empty() && descriptors_.front().cycle == now) {
        const Transfer &launch = descriptors_.front();
        const Flit &flit = pool_[launch.flit];
        Descriptor descriptor{launch.flit, flit.vc, flit.head, flit.tail, launch.output};
        scheduler_[launch.column].insert(input_index(launch.port), launch.slot, descriptor, now);
        descriptors_.pop_front();
    }
    while (!writes_.empty() && writes_.front().cycle == now) {
        const Transfer &write = writes_.front();
        row_buffer_[write.column][write.port][write.slot] = write.flit;
        writes_.pop_front();
    }
    while (!egress_.empty() && egress_.front().cycle == now) {
        const EgressCredit &credit = egress_.front();
        scheduler_[column_of_port(credit.port)].add_egress_credit(output_index(credit.port), credit.vc);
        egress_.pop_front();
    }
    slot_credit_ = slot_credit;
    tx_[now % ring].fill(-1);
    cycle_++;
}
