#include "scheduler.h"

#include "bits.h"
#include <stdexcept>

ColumnScheduler::ColumnScheduler(const Config &config, int column)
    : config_(config), column_(column)
{
    for (auto &output : owner_)
        output.fill(-1);
}

void ColumnScheduler::insert(int input, int slot, const Descriptor &descriptor, long cycle)
{
    Entry &entry = entry_[input][slot];
    if (entry.valid)
        throw std::logic_error("descriptor written into a valid mirror entry");
    entry.valid = true;
    entry.granted = false;
    entry.vc = descriptor.vc;
    entry.output = descriptor.output;
    entry.head = descriptor.head;
    entry.tail = descriptor.tail;
    entry.age = next_age_++;
    entry.visible = cycle + 1;
    entry.flit = descriptor.flit;
}

void ColumnScheduler::add_egress_credit(int output, int vc)
{
    if (credit_[output][vc] < 63)
        credit_[output][vc]++;
}

void ColumnScheduler::build_requests(long cycle, int iteration, unsigned input_free,
                                     unsigned output_free, Requests &requests,
                                     AllocationStats &stats, bool count) const
{
    int depth = config_.row_depth;
    requests.clear();

    for (int input = 0; input < 32; input++) {
        if (!((input_free >> input) & 1))
            continue;
        for (int slot = 0; slot < depth; slot++) {
            const Entry &entry = entry_[input][slot];
            if (!entry.valid || entry.granted)
                continue;
            if (iteration == 2 && !config_.second_iteration_sees_new && entry.visible == cycle)
                continue;

            // order per input, output and VC
            bool older_waiting = false;
            for (int other = 0; other < depth; other++) {
                const Entry &before = entry_[input][other];
                if (!before.valid || before.output != entry.output || before.vc != entry.vc ||
                    before.age >= entry.age)
                    continue;
                if (!before.granted)
                    older_waiting = true;

                // An iteration-1 pick of a lone head can still be cancelled in this cycle, and
                // the head behind it would then overtake it. Hold that head back for one cycle.
                if (config_.hold_behind_first_pick && entry.head && before.first_pick == cycle - 1)
                    older_waiting = true;
            }
            if (older_waiting)
                continue;
            if (!((output_free >> entry.output) & 1))
                continue;

            // VC arbitration. The RTL keeps no input number in the owner, because a body can only
            // be the oldest live entry of its input once its own head holds the output VC.
            int owner = owner_[entry.output][entry.vc];
            bool body_blocked = config_.owner_keeps_input ? owner != input : owner < 0;
            if (entry.head ? owner >= 0 : body_blocked) {
                if (count)
                    stats.blocked_head_owner++;
                continue;
            }
            if (credit_[entry.output][entry.vc] < iteration) {
                if (count)
                    stats.blocked_credit++;
                continue;
            }

            unsigned bit = 1u << input;
            auto &slots = requests.slot[input][entry.output];
            if (config_.vc_choice != VcChoice::OutputPointer) {
                int other = 1 - entry.vc;
                if (slots[other] >= 0) {
                    const Entry &current = entry_[input][slots[other]];
                    bool replace = config_.vc_choice == VcChoice::ResponseFirst
                                       ? entry.vc > current.vc
                                       : entry.age < current.age;
                    if (!replace)
                        continue;
                    slots[other] = -1;
                    requests.inputs[entry.output][other] &= ~bit;
                    requests.continuing[entry.output][other] &= ~bit;
                }
            }
            slots[entry.vc] = slot;
            requests.inputs[entry.output][entry.vc] |= bit;
            if (!entry.head)
                requests.continuing[entry.output][entry.vc] |= bit;
        }
    }
}

// Each input offers one entry per output: its oldest live entry for the output on VC 1 if
// that entry could go at the start of the cycle before or reached the mirror since, else its
// oldest live entry on VC 0, else the one on VC 1. The offer then asks only if its output VC
// can take it.
void ColumnScheduler::build_offers(long cycle, int iteration, unsigned input_free,
                                   unsigned output_free, Requests &requests,
                                   AllocationStats &stats, bool count) const
{
    int depth = config_.row_depth;
    requests.clear();

    for (int input = 0; input < 32; input++) {
        if (!((input_free >> input) & 1))
            continue;
        std::array<std::array<int, 2>, 16> oldest;
        for (auto &output : oldest)
            output.fill(-1);
        for (int slot = 0; slot < depth; slot++) {
            const Entry &entry = entry_[input][slot];
            if (!entry.valid || entry.granted)
                continue;
            if (iteration == 2 && !config_.second_iteration_sees_new && entry.visible == cycle)
                continue;
            bool older_waiting = false;
            for (int other = 0; other < depth; other++) {
                const Entry &before = entry_[input][other];
                if (before.valid && !before.granted && before.output == entry.output &&
                    before.vc == entry.vc && before.age < entry.age)
                    older_waiting = true;
            }
            if (!older_waiting)
                oldest[entry.output][entry.vc] = slot;
        }

        for (int output = 0; output < 16; output++) {
            int chosen = oldest[output][0];
            int response = oldest[output][1];
            if (response >= 0) {
                const Entry &entry = entry_[input][response];
                if (chosen < 0 || entry.visible == cycle || offer_ready_[output][entry.head])
                    chosen = response;
            }
            if (chosen < 0)
                continue;

            // Behind a head that rule 2 cancels in this cycle, its body is offered at an output
            // that neither iteration may take
            if (!((output_free >> output) & 1))
                continue;
            const Entry &entry = entry_[input][chosen];
            int owner = owner_[output][entry.vc];
            if (!entry.head && owner != input)
                throw std::logic_error("body offered on an output VC that its input does not own");
            if (entry.head && owner >= 0) {
                if (count)
                    stats.blocked_head_owner++;
                continue;
            }
            // iteration 2 leaves an output where either VC is down to its last credit
            if (credit_[output][entry.vc] < 1 ||
                (iteration == 2 && (credit_[output][0] == 1 || credit_[output][1] == 1))) {
                if (count)
                    stats.blocked_credit++;
                continue;
            }
            if (iteration == 1 && vc_block_[output] && vc_block_vc_[output] == entry.vc)
                continue;
            unsigned bit = 1u << input;
            requests.slot[input][output][entry.vc] = chosen;
            requests.inputs[output][entry.vc] |= bit;
            if (!entry.head)
                requests.continuing[output][entry.vc] |= bit;
        }
    }
}

void ColumnScheduler::allocate(const Requests &requests, int iteration, unsigned output_free,
                               Picks &picks) const
{
    for (auto &pick : picks)
        pick = Pick();
    if (iteration == 1)
        first_grant_.fill(-1);
    bool single = config_.second_iteration == SecondIteration::Single ||
                  config_.second_iteration == SecondIteration::SingleOldest;
    if (iteration == 2 && (config_.second_iteration == SecondIteration::None ||
                           config_.second_iteration == SecondIteration::Promotes))
        return;
    if (iteration == 2 && single) {
        allocate_single(requests, picks);
        return;
    }

    int grant_offset = 0;
    int accept_offset = 0;
    if (iteration == 2 && config_.second_pointer_offset) {
        grant_offset = 16;
        accept_offset = 8;
    }

    // With one request per input, each input first keeps only the output that comes first
    // from its accept pointer, on the VC that the output's VC pointer names if it asks on both
    Requests single_requests;
    const Requests *asked = &requests;
    if (iteration == 1 && config_.first_single) {
        single_requests = requests;
        for (auto &output : single_requests.inputs)
            output.fill(0);
        for (int input = 0; input < 32; input++) {
            unsigned bit = 1u << input;
            unsigned outputs = 0;
            for (int output = 0; output < 16; output++)
                if (((requests.inputs[output][0] | requests.inputs[output][1]) & bit) &&
                    ((output_free >> output) & 1))
                    outputs |= 1u << output;
            if (!outputs)
                continue;
            int output = first_from(outputs, accept_pointer_[input] & 15, 16);
            int vc = vc_pointer_[output];
            if (!((requests.inputs[output][vc] >> input) & 1))
                vc = 1 - vc;
            single_requests.inputs[output][vc] |= bit;
        }
        asked = &single_requests;
    }

    // grant: each output chooses a VC and picks an input round-robin
    std::array<unsigned, 32> granted_outputs{};
    std::array<int, 16> granted_vc{};
    for (int output = 0; output < 16; output++) {
        const auto &asking = asked->inputs[output];
        if (!asking[0] && !asking[1])
            continue;
        if (!((output_free >> output) & 1))
            continue;
        if (config_.vc_choice == VcChoice::Offered) {
            // each input ranked by the grant pointer of the VC that it asks on
            unsigned masked = 0;
            for (int vc = 0; vc < 2; vc++)
                masked |= asking[vc] & (~0u << ((grant_pointer_[output][vc] + grant_offset) & 31));
            int input = lowest_one(masked ? masked : asking[0] | asking[1]);
            if (iteration == 1)
                first_grant_[output] = input;
            if (iteration == 2 && config_.second_iteration == SecondIteration::SharesGrants) {
                // iteration 2 takes the grant of iteration 1 where that input is still free
                input = first_grant_[output];
                if (input < 0 || !(((asking[0] | asking[1]) >> input) & 1))
                    continue;
            }
            granted_outputs[input] |= 1u << output;
            granted_vc[output] = (asking[1] >> input) & 1;
            continue;
        }
        int vc = 0;
        int pointer;
        unsigned inputs;
        unsigned continuing;
        if (config_.vc_choice == VcChoice::OutputPointer) {
            int preferred = vc_pointer_[output];
            if (iteration == 2 && config_.second_other_vc)
                preferred = 1 - preferred;
            vc = asking[preferred] ? preferred : 1 - preferred;
            pointer = grant_pointer_[output][vc];
            inputs = asking[vc];
            continuing = requests.continuing[output][vc];
        } else {
            pointer = grant_pointer_[output][0];
            inputs = asking[0] | asking[1];
            continuing = requests.continuing[output][0] | requests.continuing[output][1];
        }
        if (config_.continuing_first && continuing)
            inputs = continuing;
        int input = first_from(inputs, (pointer + grant_offset) & 31, 32);
        if (config_.vc_choice != VcChoice::OutputPointer)
            vc = (asking[1] >> input) & 1;
        if (iteration == 1) {
            first_grant_[output] = input;
            first_grant_vc_[output] = vc;
        }
        if (iteration == 2 && config_.second_iteration == SecondIteration::SharesGrants) {
            // the grant of iteration 1, where its input and output VC can still take it
            input = first_grant_[output];
            vc = first_grant_vc_[output];
            if (input < 0 || !((asking[vc] >> input) & 1))
                continue;
        }
        granted_outputs[input] |= 1u << output;
        granted_vc[output] = vc;
    }

    // accept: each input picks a granting output round-robin
    for (int input = 0; input < 32; input++) {
        unsigned outputs = granted_outputs[input];
        if (!outputs)
            continue;
        if (config_.continuing_first) {
            unsigned continuing = 0;
            for (unsigned rest = outputs; rest; rest &= rest - 1) {
                int output = lowest_one(rest);
                if ((requests.continuing[output][granted_vc[output]] >> input) & 1)
                    continuing |= rest & -rest;
            }
            if (continuing)
                outputs = continuing;
        }
        int output = first_from(outputs, (accept_pointer_[input] + accept_offset) & 15, 16);
        set_pick(requests, input, output, granted_vc[output], picks[input]);
    }
}

void ColumnScheduler::set_pick(const Requests &requests, int input, int output, int vc,
                               Pick &pick) const
{
    int slot = requests.slot[input][output][vc];
    const Entry &entry = entry_[input][slot];
    pick.valid = true;
    pick.slot = slot;
    pick.output = output;
    pick.vc = entry.vc;
    pick.head = entry.head;
    pick.tail = entry.tail;
    pick.flit = entry.flit;
    pick.other_asked = requests.inputs[output][1 - entry.vc] != 0;
}

// Iteration 2 with one request per input. Every free input asks for one output VC, each
// output grants one input round-robin, and an input never holds two grants, so its accept
// is the grant.
void ColumnScheduler::allocate_single(const Requests &requests, Picks &picks) const
{
    bool by_age = config_.second_iteration == SecondIteration::SingleOldest;
    std::array<int, 16> preferred_vc;
    for (int output = 0; output < 16; output++)
        preferred_vc[output] = config_.second_other_vc ? 1 - vc_pointer_[output] : vc_pointer_[output];

    // request: one output VC per input
    std::array<unsigned, 16> asking{};
    std::array<int, 32> asked_vc{};
    for (int input = 0; input < 32; input++) {
        unsigned bit = 1u << input;
        int chosen = -1;
        if (by_age) {
            long age = 0;
            for (int output = 0; output < 16; output++)
                for (int vc = 0; vc < 2; vc++) {
                    int slot = requests.slot[input][output][vc];
                    if (!((requests.inputs[output][vc] >> input) & 1) ||
                        (chosen >= 0 && entry_[input][slot].age >= age))
                        continue;
                    chosen = output;
                    asked_vc[input] = vc;
                    age = entry_[input][slot].age;
                }
        } else {
            unsigned outputs = 0;
            for (int output = 0; output < 16; output++)
                if ((requests.inputs[output][0] | requests.inputs[output][1]) & bit)
                    outputs |= 1u << output;
            if (outputs) {
                chosen = first_from(outputs, (accept_pointer_[input] + 8) & 15, 16);
                int vc = preferred_vc[chosen];
                asked_vc[input] = ((requests.inputs[chosen][vc] >> input) & 1) ? vc : 1 - vc;
            }
        }
        if (chosen >= 0)
            asking[chosen] |= bit;
    }

    // grant, which is also the accept
    for (int output = 0; output < 16; output++) {
        if (!asking[output])
            continue;
        int pointer = grant_pointer_[output][preferred_vc[output]];
        if (config_.second_pointer_offset)
            pointer += 16;
        int input = first_from(asking[output], pointer & 31, 32);
        set_pick(requests, input, output, asked_vc[input], picks[input]);
    }
}

// An iteration-1 pick loses to an iteration-2 pick of the allocation before it
void ColumnScheduler::mark_cancels(Picks &first, const Picks &second) const
{
    for (int input = 0; input < 32; input++) {
        Pick &pick = first[input];
        if (!pick.valid)
            continue;
        // The RTL compares input, output and VC, which names the same entry because both
        // iterations take the oldest live entry of that input for that output VC
        const Pick &rival = second[input];
        pick.same_entry = rival.valid && rival.output == pick.output && rival.vc == pick.vc;
        if (pick.same_entry && rival.slot != pick.slot)
            throw std::logic_error("two entries of one input picked for one output VC");
        pick.head_clash = false;
        if (pick.head)
            for (const Pick &other : second)
                if (other.valid && other.head && other.output == pick.output &&
                    other.vc == pick.vc && (config_.clash_on_single_flit || !other.tail))
                    pick.head_clash = true;
    }
}

void ColumnScheduler::take(const Pick &pick, int input, bool update_owner, long cycle,
                           AllocationStats &stats)
{
    entry_[input][pick.slot].granted = true;
    int &credit = credit_[pick.output][pick.vc];
    if (--credit < 0)
        throw std::logic_error("egress credit overdrawn");
    if (!update_owner)
        return;
    int &owner = owner_[pick.output][pick.vc];
    if (pick.tail) {
        if (!pick.head) {
            stats.owned_cycles += cycle - owned_since_[pick.output][pick.vc] + 1;
            stats.owned_packets++;
        }
        owner = -1;
    } else if (pick.head) {
        owner = input;
        owned_since_[pick.output][pick.vc] = cycle;
    }
}

void ColumnScheduler::move_pointers(const Pick &pick, int input)
{
    if (config_.vc_choice == VcChoice::Offered) {
        grant_pointer_[pick.output][pick.vc] = (input + 1) & 31;
        vc_block_[pick.output] = pick.other_asked;
        vc_block_vc_[pick.output] = pick.vc;
    } else if (config_.vc_choice == VcChoice::OutputPointer) {
        grant_pointer_[pick.output][pick.vc] = (input + 1) & 31;
        vc_pointer_[pick.output] = 1 - pick.vc;
    } else {
        grant_pointer_[pick.output][0] = (input + 1) & 31;
    }
    accept_pointer_[input] = (pick.output + 1) & 15;
}

int ColumnScheduler::maximum_matching(const Requests &requests)
{
    std::array<unsigned, 32> outputs_of{};
    for (int output = 0; output < 16; output++)
        for (unsigned inputs = requests.inputs[output][0] | requests.inputs[output][1]; inputs;
             inputs &= inputs - 1)
            outputs_of[lowest_one(inputs)] |= 1u << output;

    std::array<int, 16> matched_input;
    matched_input.fill(-1);
    int size = 0;
    for (int input = 0; input < 32; input++) {
        if (!outputs_of[input])
            continue;
        unsigned visited = 0;
        auto augment = [&](auto &&self, int from) -> bool {
            for (unsigned outputs = outputs_of[from] & ~visited; outputs; outputs &= outputs - 1) {
                int output = lowest_one(outputs);
                visited |= 1u << output;
                if (matched_input[output] < 0 || self(self, matched_input[output])) {
                    matched_input[output] = from;
                    return true;
                }
            }
            return false;
        };
        if (augment(augment, input))
            size++;
    }
    return size;
}

void ColumnScheduler::step(long cycle, bool diagnostics, std::vector<Grant> &grants,
                           std::array<unsigned, 32> &credits, AllocationStats &stats)
{
    grants.clear();
    credits.fill(0);
    stats.cycles++;

    // cancels of last cycle's iteration-1 picks
    mark_cancels(first_, second_);
    // iteration 1 of this cycle's allocation. It already saw a head that is being cancelled as
    // the owner, and the entry behind it as the oldest, so it leaves that output alone.
    unsigned output_blocked = 0;
    for (const Pick &pick : first_) {
        if (!config_.block_cancelled_output || !pick.valid || !pick.head_clash)
            continue;
        if (config_.block_other_heads_only && pick.same_entry)
            continue;
        output_blocked |= 1u << pick.output;
    }
    bool offered = config_.vc_choice == VcChoice::Offered;
    std::array<std::array<bool, 2>, 16> ready_now;
    for (int output = 0; output < 16; output++) {
        ready_now[output][0] = credit_[output][1] >= 1;
        ready_now[output][1] = owner_[output][1] < 0 && credit_[output][1] >= 1;
    }
    Requests requests;
    if (offered)
        build_offers(cycle, 1, ~0u, 0xffff & ~output_blocked, requests, stats, true);
    else
        build_requests(cycle, 1, ~0u, 0xffff & ~output_blocked, requests, stats, true);
    Picks first;
    allocate(requests, 1, 0xffff & ~output_blocked, first);
    std::array<std::array<unsigned, 2>, 16> first_asking = requests.inputs;
    if (diagnostics) {
        for (int output = 0; output < 16; output++)
            if (requests.inputs[output][0] | requests.inputs[output][1])
                stats.requested_outputs++;
        stats.maximum_matching += maximum_matching(requests);
        for (int input = 0; input < 32; input++)
            for (int slot = 0; slot < config_.row_depth; slot++)
                if (entry_[input][slot].valid && !entry_[input][slot].granted)
                    stats.waiting_entries++;
    }

    // iteration 2 of last cycle's allocation, on the ports that iteration 1 left unmatched
    unsigned input_taken = 0;
    unsigned output_taken = 0;
    for (int input = 0; input < 32; input++)
        if (first_[input].valid) {
            input_taken |= 1u << input;
            output_taken |= 1u << first_[input].output;
        }
    if (offered)
        build_offers(cycle, 2, ~input_taken, 0xffff & ~output_taken, requests, stats, false);
    else
        build_requests(cycle, 2, ~input_taken, 0xffff & ~output_taken, requests, stats, false);
    Picks second;
    allocate(requests, 2, 0xffff & ~output_taken, second);

    // A promoted pick commits at once in the earlier crossbar cycle. Both allocations hold
    // one matching between them, so nothing is cancelled.
    bool promotes = config_.second_iteration == SecondIteration::Promotes;
    if (promotes)
        for (int input = 0; input < 32; input++) {
            Pick &pick = first[input];
            if (pick.valid && !((input_taken >> input) & 1) && !((output_taken >> pick.output) & 1)) {
                second[input] = pick;
                pick = Pick();
            }
        }

    // picks of this cycle take their entries, credits and owners
    mark_cancels(first, second);
    for (int input = 0; input < 32; input++)
        if (second[input].valid)
            take(second[input], input, true, cycle - 1, stats);
    for (int input = 0; input < 32; input++)
        if (first[input].valid) {
            take(first[input], input, !first[input].head_clash, cycle, stats);
            entry_[input][first[input].slot].first_pick = cycle;
        }

    // cancelled picks give back their credit and entry
    for (int input = 0; input < 32; input++) {
        const Pick &pick = first_[input];
        if (!pick.valid || !(pick.same_entry || pick.head_clash))
            continue;
        credit_[pick.output][pick.vc]++;
        if (pick.same_entry)
            stats.cancelled_same_entry++;
        else {
            stats.cancelled_head++;
            entry_[input][pick.slot].granted = false;
        }
    }

    // commit of last cycle's allocation. Promoted picks committed in their own cycle, and
    // their pointers move now, as an iteration-1 pick's would at its commit.
    unsigned moved_outputs = 0;
    for (int input = 0; input < 32; input++)
        if (promoted_[input].valid) {
            move_pointers(promoted_[input], input);
            moved_outputs |= 1u << promoted_[input].output;
        }
    for (int input = 0; input < 32; input++) {
        const Pick &pick = first_[input];
        if (!pick.valid || pick.same_entry || pick.head_clash)
            continue;
        entry_[input][pick.slot].valid = false;
        if (config_.pointer_update_lag && !config_.pointer_at_pick) {
            move_pointers(pick, input);
            moved_outputs |= 1u << pick.output;
        }
        if (!pick.credited)
            credits[input] |= 1u << pick.slot;
        grants.push_back({input, pick.slot, pick.output, pick.flit});
        stats.matched_first++;
    }
    for (int input = 0; input < 32; input++) {
        const Pick &pick = second[input];
        if (!pick.valid)
            continue;
        entry_[input][pick.slot].valid = false;
        credits[input] |= 1u << pick.slot;
        grants.push_back({input, pick.slot, pick.output, pick.flit});
        stats.matched_second++;
    }

    // every iteration-1 pick of this cycle, cancelled or not
    if (config_.pointer_at_pick)
        for (int input = 0; input < 32; input++)
            if (first[input].valid) {
                move_pointers(first[input], input);
                moved_outputs |= 1u << first[input].output;
            }

    // a VC block lasts while the other VC asks and the pointers of the output stay put
    for (int output = 0; output < 16; output++)
        if (!((moved_outputs >> output) & 1) && !first_asking[output][1 - vc_block_vc_[output]])
            vc_block_[output] = false;

    // picks of this cycle that will stand
    for (int input = 0; input < 32; input++) {
        Pick &pick = first[input];
        if (!pick.valid || pick.same_entry || pick.head_clash)
            continue;
        if (!config_.pointer_update_lag && !config_.pointer_at_pick)
            move_pointers(pick, input);
        if (config_.credit_return == CreditReturn::EarlyFinal) {
            credits[input] |= 1u << pick.slot;
            pick.credited = true;
        }
    }

    first_ = first;
    second_ = second;
    if (promotes)
        promoted_ = second;
    offer_ready_ = ready_now;
}
