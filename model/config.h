// Model settings: the planned micro-architecture and the alternatives we measured
#pragma once

#include <cstdint>
#include <string>

enum class CreditReturn {
    Commit,     // with the committed allocation, after cancels are known
    EarlyFinal, // at the end of the pick cycle for every pick that is not cancelled
};

enum class VcChoice {
    ResponseFirst,
    Oldest,
};

// Depths above 4 only serve to find where the window stops limiting
constexpr int max_depth = 8;

struct Config {
    int row_depth = 3;

    // microarchitecture
    CreditReturn credit_return = CreditReturn::Commit;
    VcChoice vc_choice = VcChoice::ResponseFirst;
    bool second_iteration_sees_new = false;
    bool pointer_update_lag = true;
    bool slot_reservation = true;
    bool clash_on_single_flit = true;  // a head-and-tail flit of iteration 2 also cancels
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
