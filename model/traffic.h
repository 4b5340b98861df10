// Port adapters around the plane: packet sources on rx and checking sinks on tx
#pragma once

#include <array>
#include <deque>
#include <random>
#include <vector>

#include "config.h"
#include "flit.h"

class Source {
public:
    Source(const Config &config, FlitPool &pool, int port, uint64_t seed);

    // Queue one packet instead of random traffic
    void send_packet(int destination, int vc, int length);
    void set_random(bool random) { random_ = random; }

    // Flit for rx in this cycle, or -1; credit pulses seen in this cycle count from the next
    int step(long cycle, const std::array<bool, 2> &credit_pulse);

private:
    int new_flit(Flit flit, long cycle);

    const Config &config_;
    FlitPool &pool_;
    int port_;
    bool random_ = false;
    std::mt19937_64 random_engine_;
    std::array<int, 2> credits_{};

    std::array<int, 2> length_{};
    std::array<int, 2> remaining_{}; // flits left in the open packet of each VC
    std::array<int, 2> destination_{};
    std::array<long, 2> packet_{};
    long next_packet_ = 0;
    std::array<std::array<long, 2>, 32> next_order_{};
    std::deque<Flit> script_;
};

class Sink {
public:
    Sink(const Config &config, const FlitPool &pool, int port);

    // tx_credit pulses for this cycle
    std::array<bool, 2> credit_pulse() const { return pulse_; }

    void step(long cycle, int tx_flit, bool port_credit_seen);

    long delivered = 0;
    long measured = 0;
    long max_latency = 0;

private:
    const Config &config_;
    const FlitPool &pool_;
    int port_;
    bool started_ = false;
    std::array<int, 2> owed_{};
    std::array<std::deque<long>, 2> due_;
    std::array<bool, 2> pulse_{};
    std::array<long, 2> pulses_sent_{};
    std::array<long, 2> received_{};
    std::array<long, 2> open_packet_;
    std::array<std::array<long, 2>, 32> expected_order_{};
};
