// Allocator of one column: row-buffer mirror, VC arbitration, two overlapped iterations
#pragma once

#include <array>
#include <vector>

#include "config.h"

struct Descriptor {
    int flit = -1;
    int vc = 0;
    bool head = false;
    bool tail = false;
    int output = 0;
};

struct Grant {
    int input = 0;
    int slot = 0;
    int output = 0;
    int flit = -1;
};

struct AllocationStats {
    long cycles = 0;
    long requested_outputs = 0; // outputs with a request in iteration 1
    long maximum_matching = 0;  // largest matching of the iteration-1 requests
    long matched_first = 0;
    long matched_second = 0;
    long cancelled_same_entry = 0;
    long cancelled_head = 0;
    long waiting_entries = 0;   // mirror entries valid and not granted, summed over cycles
    long blocked_head_owner = 0;
    long blocked_credit = 0;
    long owned_cycles = 0;      // head admission to tail grant of multi-flit packets, inclusive
    long owned_packets = 0;
};

class ColumnScheduler {
public:
    ColumnScheduler(const Config &config, int column);

    void insert(int input, int slot, const Descriptor &descriptor, long cycle);
    void add_egress_credit(int output, int vc);

    // One clock cycle: iteration 1 of allocation `cycle`, iteration 2 of allocation `cycle - 1`.
    // Returns the committed grants of allocation `cycle - 1` and the row-buffer credits
    // (slot mask per input) registered at the end of this cycle.
    void step(long cycle, bool diagnostics, std::vector<Grant> &grants,
              std::array<unsigned, 32> &credits, AllocationStats &stats);

private:
    struct Entry {
        bool valid = false;
        bool granted = false;
        int vc = 0;
        int output = 0;
        bool head = false;
        bool tail = false;
        long age = 0;
        long visible = 0;
        long first_pick = -2; // cycle of the last iteration-1 pick
        int flit = -1;
    };

    struct Pick {
        bool valid = false;
        int slot = 0;
        int output = 0;
        int vc = 0;
        bool head = false;
        bool tail = false;
        int flit = -1;
        bool same_entry = false;
        bool head_clash = false;
        bool credited = false;
        bool other_asked = false; // iteration 1: the other VC also asked at the output
    };

    using Picks = std::array<Pick, 32>;

    // Indexed by VC last. With a VC choice at the input, an input asks for an output on one VC only.
    struct Requests {
        std::array<std::array<std::array<int, 2>, 16>, 32> slot;
        std::array<std::array<unsigned, 2>, 16> inputs;     // per output VC, mask of requesting inputs
        std::array<std::array<unsigned, 2>, 16> continuing; // those whose request is a body or tail flit

        void clear()
        {
            for (auto &output : inputs)
                output.fill(0);
            for (auto &output : continuing)
                output.fill(0);
            for (auto &input : slot)
                for (auto &output : input)
                    output.fill(-1);
        }
    };

    void build_requests(long cycle, int iteration, unsigned input_free, unsigned output_free,
                        Requests &requests, AllocationStats &stats, bool count) const;
    void build_offers(long cycle, int iteration, unsigned input_free, unsigned output_free,
                      Requests &requests, AllocationStats &stats, bool count) const;
    void allocate(const Requests &requests, int iteration, unsigned output_free, Picks &picks) const;
    void allocate_single(const Requests &requests, Picks &picks) const;
    void set_pick(const Requests &requests, int input, int output, int vc, Pick &pick) const;
    void mark_cancels(Picks &first, const Picks &second) const;
    void take(const Pick &pick, int input, bool update_owner, long cycle, AllocationStats &stats);
    void move_pointers(const Pick &pick, int input);
    static int maximum_matching(const Requests &requests);

    const Config &config_;
    int column_;
    long next_age_ = 0;

    std::array<std::array<Entry, max_depth>, 32> entry_;
    std::array<std::array<int, 2>, 16> credit_{};
    std::array<std::array<int, 2>, 16> owner_;
    std::array<std::array<long, 2>, 16> owned_since_{};
    std::array<std::array<int, 2>, 16> grant_pointer_{}; // VC 0 only with a VC choice at the input
    std::array<int, 16> vc_pointer_{};
    std::array<std::array<bool, 2>, 16> offer_ready_{}; // VC 1 body and head could go last cycle
    mutable std::array<int, 16> first_grant_{}; // grants of this cycle's iteration 1
    mutable std::array<int, 16> first_grant_vc_{};
    std::array<bool, 16> vc_block_{};
    std::array<int, 16> vc_block_vc_{};
    std::array<int, 32> accept_pointer_{};

    Picks first_;  // iteration 1 of the previous cycle's allocation
    Picks second_; // iteration 2 made in the previous cycle
    Picks promoted_; // promoted picks of the previous cycle, whose pointers move now
};
