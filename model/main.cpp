// Throughput and latency figures of the plane model
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <stdexcept>
#include <string>
#include <vector>

#include "plane.h"
#include "traffic.h"

namespace {

struct Bench {
    Plane plane;
    std::vector<Source> sources;
    std::vector<Sink> sinks;

    Bench(const Config &config, FlitPool &pool, bool random) : plane(config, pool)
    {
        for (int port = 0; port < 32; port++) {
            sources.emplace_back(config, pool, port, config.seed * 1000003u + port);
            sources.back().set_random(random);
            sinks.emplace_back(config, pool, port);
        }
    }

    void step(bool diagnostics)
    {
        long now = plane.cycle();
        PlanePins outputs = plane.outputs();
        PlanePins inputs;
        for (int port = 0; port < 32; port++) {
            inputs.flit[port] = sources[port].step(now, outputs.credit[port]);
            inputs.credit[port] = sinks[port].credit_pulse();
            bool credit_seen = outputs.credit[port][0] || outputs.credit[port][1];
            sinks[port].step(now, outputs.flit[port], credit_seen);
        }
        plane.step(inputs, diagnostics);
    }
};

struct Throughput {
    double busy_min_pct = 0;
    double busy_mean_pct = 0;
    PlaneStats stats;
};

Throughput run_throughput(const Config &config, bool diagnostics)
{
    FlitPool pool;
    pool.reserve(size_t(33) * size_t(config.warmup + config.measure));
    Bench bench(config, pool, true);
    for (long cycle = 0; cycle < config.warmup + config.measure; cycle++) {
        if (cycle == config.warmup)
            bench.plane.stats = PlaneStats();
        bench.step(diagnostics);
    }

    Throughput result;
    long least = bench.sinks[0].measured;
    long total = 0;
    for (const Sink &sink : bench.sinks) {
        least = std::min(least, sink.measured);
        total += sink.measured;
    }
    result.busy_min_pct = 100.0 * double(least) / double(config.measure);
    result.busy_mean_pct = 100.0 * double(total) / 32.0 / double(config.measure);
    result.stats = bench.plane.stats;
    return result;
}

// Lone 3-flit packets on an idle plane, every input, output and VC
long run_latency(const Config &config)
{
    Config idle = config;
    idle.warmup = 0;
    idle.measure = 0;
    FlitPool pool;
    Bench warm(idle, pool, false);
    for (int cycle = 0; cycle < 48; cycle++)
        warm.step(false);

    long worst = 0;
    for (int source = 0; source < 32; source++)
        for (int destination = 0; destination < 32; destination++)
            for (int vc = 0; vc < 2; vc++) {
                Bench bench = warm;
                bench.sources[source].send_packet(destination, vc, 3);
                for (int cycle = 0; cycle < 64; cycle++)
                    bench.step(false);
                if (bench.sinks[destination].delivered != 3)
                    throw std::logic_error("lone packet not delivered");
                worst = std::max(worst, bench.sinks[destination].max_latency);
            }
    return worst;
}

void print_diagnostics(const Config &config, const Throughput &result)
{
    const PlaneStats &stats = result.stats;
    const AllocationStats &allocation = stats.allocation;
    double cycles = double(config.measure);
    double column_cycles = double(allocation.cycles);
    double matched = double(allocation.matched_first + allocation.matched_second);
    std::printf("  busy mean %.1f%%, min %.1f%%\n", result.busy_mean_pct, result.busy_min_pct);
    std::printf("  launches per port and cycle %.3f, launch stalls %.1f%% of cycles (%.1f%% with all slots busy)\n",
                stats.launch.launches / cycles / 32, 100 * stats.launch.stall_cycles / cycles / 32,
                100 * stats.launch.full_stall_cycles / cycles / 32);
    std::printf("  busy slots per (port, column) %.2f of %d, ingress flits per port %.1f\n",
                stats.slot_cycles / cycles / 64, config.row_depth, stats.buffered_cycles / cycles / 32);
    std::printf("  mirror entries waiting per (input, column) %.2f\n",
                allocation.waiting_entries / column_cycles / 32);
    std::printf("  per column and cycle: outputs requested %.2f, maximum matching %.2f, matched %.2f "
                "(iteration 1 %.2f, iteration 2 %.2f)\n",
                allocation.requested_outputs / column_cycles, allocation.maximum_matching / column_cycles,
                matched / column_cycles, allocation.matched_first / column_cycles,
                allocation.matched_second / column_cycles);
    std::printf("  cancels per column and cycle: same entry %.3f, head clash %.3f\n",
                allocation.cancelled_same_entry / column_cycles, allocation.cancelled_head / column_cycles);
    std::printf("  output VC held by a multi-flit packet %.2f cycles (crossbar cycles, head to tail)\n",
                double(allocation.owned_cycles) / double(allocation.owned_packets));
    std::printf("  blocked requests per column and cycle: output VC owned %.2f, no credit %.2f\n",
                allocation.blocked_head_owner / column_cycles, allocation.blocked_credit / column_cycles);
}

void usage()
{
    std::fprintf(stderr,
                 "usage: xbar_model [perf] [--depth N] [--workload mixed|single_vc] [--latency]\n"
                 "                  [--plan] [--proposed] [--credit commit|early] [--clash-all-heads]\n"
                 "                  [--hold-behind-pick] [--no-output-block] [--block-other-heads]\n"
                 "                  [--owner-input] [--same-pointers] [--second-skips-new]\n"
                 "                  [--continuing-first] [--pointer-now] [--pointer-at-pick]\n"
                 "                  [--vc output|response|oldest|offered] [--second-shares-grants]\n"
                 "                  [--second-same-vc] [--second full|single|single-oldest|shares-grants|promotes|none]\n"
                 "                  [--first-single]\n"
                 "                  [--no-reservation] [--no-open-slot] [--long-packet N] [--egress-delay N]\n"
                 "                  [--downstream-credits N] [--warmup N] [--measure N] [--seed N]\n"
                 "                  [--diagnostics]\n");
    std::exit(2);
}

} // namespace

int main(int argc, char **argv)
{
    Config config;
    bool perf = false;
    bool latency = false;
    bool diagnostics = false;

    for (int index = 1; index < argc; index++) {
        std::string option = argv[index];
        auto value = [&]() -> std::string {
            if (++index >= argc)
                usage();
            return argv[index];
        };
        if (option == "perf")
            perf = true;
        else if (option == "--plan") {
            // the model's first version, before the scheduler was built
            config.second_iteration_sees_new = false;
            config.second_pointer_offset = false;
            config.clash_on_single_flit = true;
            config.hold_behind_first_pick = true;
            config.block_cancelled_output = false;
            config.owner_keeps_input = true;
            config.vc_choice = VcChoice::ResponseFirst;
        } else if (option == "--proposed") {
            config.credit_return = CreditReturn::EarlyFinal;
            config.clash_on_single_flit = false;
            config.hold_behind_first_pick = false;
            config.continuing_first = true;
            config.pointer_update_lag = false;
        }
        else if (option == "--depth")
            config.row_depth = std::stoi(value());
        else if (option == "--workload") {
            std::string workload = value();
            if (workload != "mixed" && workload != "single_vc")
                usage();
            config.single_vc = workload == "single_vc";
        } else if (option == "--latency")
            latency = true;
        else if (option == "--credit") {
            std::string mode = value();
            if (mode != "commit" && mode != "early")
                usage();
            config.credit_return = mode == "early" ? CreditReturn::EarlyFinal : CreditReturn::Commit;
        } else if (option == "--vc") {
            std::string mode = value();
            if (mode == "output")
                config.vc_choice = VcChoice::OutputPointer;
            else if (mode == "response")
                config.vc_choice = VcChoice::ResponseFirst;
            else if (mode == "oldest")
                config.vc_choice = VcChoice::Oldest;
            else if (mode == "offered")
                config.vc_choice = VcChoice::Offered;
            else
                usage();
        } else if (option == "--second-same-vc")
            config.second_other_vc = false;
        else if (option == "--second-skips-new")
            config.second_iteration_sees_new = false;
        else if (option == "--pointer-now")
            config.pointer_update_lag = false;
        else if (option == "--pointer-at-pick")
            config.pointer_at_pick = true;
        else if (option == "--second-shares-grants")
            config.second_iteration = SecondIteration::SharesGrants;
        else if (option == "--first-single")
            config.first_single = true;
        else if (option == "--second") {
            std::string mode = value();
            if (mode == "full")
                config.second_iteration = SecondIteration::Full;
            else if (mode == "single")
                config.second_iteration = SecondIteration::Single;
            else if (mode == "single-oldest")
                config.second_iteration = SecondIteration::SingleOldest;
            else if (mode == "promotes")
                config.second_iteration = SecondIteration::Promotes;
            else if (mode == "none")
                config.second_iteration = SecondIteration::None;
            else if (mode == "shares-grants")
                config.second_iteration = SecondIteration::SharesGrants;
            else
                usage();
        }
        else if (option == "--same-pointers")
            config.second_pointer_offset = false;
        else if (option == "--clash-all-heads")
            config.clash_on_single_flit = true;
        else if (option == "--hold-behind-pick")
            config.hold_behind_first_pick = true;
        else if (option == "--no-output-block")
            config.block_cancelled_output = false;
        else if (option == "--block-other-heads")
            config.block_other_heads_only = true;
        else if (option == "--owner-input")
            config.owner_keeps_input = true;
        else if (option == "--continuing-first")
            config.continuing_first = true;
        else if (option == "--no-reservation")
            config.slot_reservation = false;
        else if (option == "--no-open-slot")
            config.keep_open_slot = false;
        else if (option == "--egress-delay")
            config.egress_credit_delay = std::stoi(value());
        else if (option == "--downstream-credits")
            config.downstream_credits = std::stoi(value());
        else if (option == "--long-packet")
            config.long_packet = std::stoi(value());
        else if (option == "--warmup")
            config.warmup = std::stol(value());
        else if (option == "--measure")
            config.measure = std::stol(value());
        else if (option == "--seed")
            config.seed = std::stoull(value());
        else if (option == "--diagnostics")
            diagnostics = true;
        else
            usage();
    }
    if (config.row_depth < 2 || config.row_depth > max_depth)
        usage();
    bool single = config.first_single || config.second_iteration == SecondIteration::Single ||
                  config.second_iteration == SecondIteration::SingleOldest;
    if (single && config.vc_choice != VcChoice::OutputPointer)
        usage();

    try {
        if (perf) {
            for (int depth = 2; depth <= 4; depth++) {
                config.row_depth = depth;
                for (bool single : {false, true}) {
                    config.single_vc = single;
                    Throughput result = run_throughput(config, false);
                    std::printf("ROW_DEPTH=%d workload=%s output_busy_min_pct=%.1f\n", depth,
                                single ? "single_vc" : "mixed", result.busy_min_pct);
                    std::fflush(stdout);
                }
                std::printf("ROW_DEPTH=%d idle_latency_max_cycles=%ld\n", depth, run_latency(config));
                std::fflush(stdout);
            }
            return 0;
        }

        if (latency) {
            std::printf("ROW_DEPTH=%d idle_latency_max_cycles=%ld\n", config.row_depth, run_latency(config));
            return 0;
        }

        Throughput result = run_throughput(config, diagnostics);
        std::printf("ROW_DEPTH=%d workload=%s output_busy_min_pct=%.1f\n", config.row_depth,
                    config.single_vc ? "single_vc" : "mixed", result.busy_min_pct);
        if (diagnostics)
            print_diagnostics(config, result);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "xbar_model: check failed: %s\n", error.what());
        return 1;
    }
    return 0;
}
