// Model settings: the planned micro-architecture and the alternatives we measured
#pragma once

#include <cstdint>
#include <string>

enum class CreditReturn {
    Commit,     // with the committed allocation, after cancels are known
    EarlyFinal, // at the end of the pick cycle for every pick that is not cancelled
};

// Where both VCs of an output have requests
enum class VcChoice {
    OutputPointer, // each output VC has its own grant pointer, and a VC pointer per output chooses
    ResponseFirst, // the input asks on VC 1 first, one grant pointer per output
    Offered,       // the input offers one entry per output, VC 1 first if it could go in the
                   // cycle before; one arbiter per output ranks each input by the grant pointer
                   // of its VC, and a VC block keeps the VCs apart
    Oldest,        // the input asks for its older entry, one grant pointer per output
};

// Form of iteration 2
enum class SecondIteration {
    Full,         // its own request, grant and accept over every request
    Single,       // each free input asks once, for its first requested output from its accept
                  // pointer + 8; one arbiter per output grants, and the grant is the accept
    SingleOldest, // as Single, with the input's oldest requesting entry
    None,         // no iteration 2, for a bound
    Promotes,     // takes the picks of iteration 1 of the next allocation, made in the same cycle,
                  // whose ports are still free, and they leave that allocation
    SharesGrants, // takes the grants that iteration 1 of the next allocation makes in the same
                  // cycle where both ports are still free, and accepts among them
};

// Depths above 4 only serve to find where the window stops limiting
constexpr int max_depth = 8;

struct Config {
    int row_depth = 3;

    // microarchitecture, as built in the scheduler RTL
    CreditReturn credit_return = CreditReturn::Commit;
    VcChoice vc_choice = VcChoice::OutputPointer;
    bool second_other_vc = true; // iteration 2 takes the other VC first
    bool second_iteration_sees_new = true;
    bool pointer_update_lag = true;
    bool pointer_at_pick = false; // pointers move at every iteration-1 pick, cancelled or not
    SecondIteration second_iteration = SecondIteration::Full;
    bool first_single = false; // iteration 1 also takes one request per input
    bool second_pointer_offset = true; // iteration 2 starts half way round from the pointers
    bool slot_reservation = true;
    bool keep_open_slot = true; // an open packet that has left the row buffer keeps a free slot
    bool clash_on_single_flit = false; // a head-and-tail flit of iteration 2 also cancels
    bool block_cancelled_output = true; // iteration 1 skips the output of a head it cancels
    bool block_other_heads_only = false; // no block when iteration 2 took that very head
    bool owner_keeps_input = false;     // a body must come from the owner's input
    bool hold_behind_first_pick = false; // a head waits a cycle behind an iteration-1 pick
    bool continuing_first = false; // body and tail flits win grant, accept and launch

    // plane surroundings
    int downstream_credits = 16;
    int downstream_delay = 1;
    int egress_credit_delay = 3;

    // workload
    bool single_vc = false;
    int long_packet = 3; // flits of a write request or read response
    long warmup = 2000;
    long measure = 20000;
    uint64_t seed = 1;
};
