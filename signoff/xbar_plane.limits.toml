# Top level of the kayonza-xbar plane: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 9,000 cells of the top's own logic
cells = 18000

# The plane's 2.5% static drop is split 1.0% in each partition and 1.5% in the top
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Ingress flits and incoming credits
[[timing.port]]
name = "rx*_valid"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "rx*_flit*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "tx*_credit*"
modes = ["func"]
input_ns = [0.0, 0.47]

# Egress flits
[[timing.port]]
name = "tx*_valid"
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "tx*_flit*"
modes = ["func"]
output_ns = [0.0, 0.53]

# Outgoing credits
[[timing.port]]
name = "rx*_credit*"
modes = ["func"]
output_ns = [0.0, 0.59]

# Uniform random load on all ports keeps every output busy at least 9 cycles in 10
[[goal]]
figure = "bench_output_busy_min_pct"
min = 90.0

# Pin-to-pin latency without contention
[[goal]]
figure = "bench_idle_latency_max_cycles"
max = 14
