# xbar_sched settings of the shared stages

# Global placement
set place_density 0.62

# Each timing-driven pass repairs all 130,000 nets virtually, which took over half an hour
# with two threads, so the scheduler is placed for wire length and routability alone
set place_timing_driven 0

# Setup repair
#
# The allocation paths fail by about 1.4 ns on 3,500 endpoints after placement. Repair of
# every endpoint does not end in useful time, so each stage repairs the worst paths alone
# for a bounded number of passes. On the placement of sched-place-3, 60 passes took the
# worst path from -1.408 to -0.956 ns in ten minutes with three threads.
set repair_setup 1
set setup_repair_args {-repair_tns 0 -max_passes 200 -skip_pin_swap}
set route_setup_margin 0
set eco_setup_margin 0

# Crowded modules at global route
set route_crowded_modules {}

# Spare clusters
#
# 2.5% of the cell area at placement keeps spares above the required 2% once the clock
# tree and hold repair have added their cells.
set spare_pitch 26.0
set spare_share 0.025

# Scan
set scan_chains 2
