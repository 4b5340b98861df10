# Scheduler partition of the kayonza-xbar plane: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 22,000 cells
cells = 44000

# The plane's 2.5% static drop is split 1.0% in each partition and 1.5% in the top
[limits]
ir_drop_pct = 1.0

# Partitions route on M1 to M6; the top owns M7
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
