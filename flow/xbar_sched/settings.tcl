# xbar_sched settings of the shared stages

# Global placement
set place_density 0.62

# Each timing-driven pass repairs all 130,000 nets virtually, which took over half an hour
# with two threads, so the scheduler is placed for wire length and routability alone
set place_timing_driven 0

# Setup repair after placement
#
# The allocation paths fail by about 1.8 ns on 3,700 endpoints, which repair cannot close.
# Repair of the worst path alone had not finished its first pass after fifteen minutes, so
# the scheduler is reported after electrical repair only until its RTL is shorter.
set repair_setup 0

# Spare clusters
#
# 2.5% of the cell area at placement keeps spares above the required 2% once the clock
# tree and hold repair have added their cells.
set spare_pitch 26.0
set spare_share 0.025

# Scan
set scan_chains 2
