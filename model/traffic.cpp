#include "traffic.h"

#include <stdexcept>

Source::Source(const Config &config, FlitPool &pool, int port, uint64_t seed)
    : config_(config), pool_(pool), port_(port), random_engine_(seed)
{
}

void Source::send_packet(int destination, int vc, int length)
{
    for (int index = 0; index < length; index++) {
        Flit flit;
        flit.destination = destination;
        flit.vc = vc;
        flit.head = index == 0;
        flit.tail = index == length - 1;
        flit.packet = next_packet_;
        script_.push_back(flit);
    }
    next_packet_++;
}

int Source::new_flit(Flit flit, long cycle)
{
    flit.source = port_;
    flit.order = next_order_[flit.destination][flit.vc]++;
    flit.rx_cycle = cycle;
    credits_[flit.vc]--;
    pool_.push_back(flit);
    return int(pool_.size()) - 1;
}

int Source::step(long cycle, const std::array<bool, 2> &credit_pulse)
{
    int sent = -1;

    if (!script_.empty()) {
        if (credits_[script_.front().vc] > 0) {
            sent = new_flit(script_.front(), cycle);
            script_.pop_front();
        }
    } else if (random_) {
        // offer a flit whenever a VC holds a credit
        int vc = -1;
        bool request_ready = credits_[0] > 0;
        bool response_ready = credits_[1] > 0 && !config_.single_vc;
        if (request_ready && response_ready)
            vc = int(random_engine_() & 1);
        else if (request_ready)
            vc = 0;
        else if (response_ready)
            vc = 1;
        if (vc >= 0) {
            if (remaining_[vc] == 0) {
                length_[vc] = (random_engine_() & 1) ? config_.long_packet : 1;
                remaining_[vc] = length_[vc];
                destination_[vc] = int(random_engine_() % 32);
                packet_[vc] = next_packet_++;
            }
            Flit flit;
            flit.destination = destination_[vc];
            flit.vc = vc;
            flit.head = remaining_[vc] == length_[vc];
            flit.packet = packet_[vc];
            remaining_[vc]--;
            flit.tail = remaining_[vc] == 0;
            sent = new_flit(flit, cycle);
        }
    }

    for (int vc = 0; vc < 2; vc++)
        if (credit_pulse[vc])
            credits_[vc]++;
    return sent;
}

Sink::Sink(const Config &config, const FlitPool &pool, int port)
    : config_(config), pool_(pool), port_(port)
{
    owed_.fill(config.downstream_credits);
    open_packet_.fill(-1);
}

void Sink::step(long cycle, int tx_flit, bool port_credit_seen)
{
    if (tx_flit >= 0) {
        const Flit &flit = pool_[tx_flit];
        int vc = flit.vc;
        if (flit.destination != port_)
            throw std::logic_error("flit left on the wrong port");
        if (++received_[vc] > pulses_sent_[vc])
            throw std::logic_error("flit sent without an egress credit");
        if (flit.order != expected_order_[flit.source][vc]++)
            throw std::logic_error("order lost per input, output and VC");
        if (flit.head) {
            if (open_packet_[vc] >= 0)
                throw std::logic_error("packets interleaved on one output VC");
            if (!flit.tail)
                open_packet_[vc] = (long(flit.source) << 40) | flit.packet;
        } else {
            if (open_packet_[vc] != ((long(flit.source) << 40) | flit.packet))
                throw std::logic_error("body flit outside its packet");
            if (flit.tail)
                open_packet_[vc] = -1;
        }

        delivered++;
        if (cycle >= config_.warmup && cycle < config_.warmup + config_.measure)
            measured++;
        long latency = cycle - flit.rx_cycle;
        if (latency > max_latency)
            max_latency = latency;
        due_[vc].push_back(cycle + config_.downstream_delay);
    }
    for (int vc = 0; vc < 2; vc++)
        if (pulse_[vc])
            pulses_sent_[vc]++;

    // tx_credit register for the next cycle
    if (port_credit_seen)
        started_ = true;
    for (int vc = 0; vc < 2; vc++) {
        while (!due_[vc].empty() && due_[vc].front() <= cycle + 1) {
            owed_[vc]++;
            due_[vc].pop_front();
        }
        pulse_[vc] = started_ && owed_[vc] > 0;
        if (pulse_[vc])
            owed_[vc]--;
    }
}
