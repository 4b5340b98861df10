# xbar_sched settings of the shared stages

# Core: utilization of the cells with scan flops, and height over width
#
# Wires, not cells, set the scheduler's area. Each column allocator connects its 96 mirror
# entries to its 32 output VCs in both iterations, and the placer gives each column a strip
# of the core, whose middle its wires then cross. Placement and a five-round global route
# were tried on three cores of the netlist of commit 6e50163 (runs/xbar_sched_place.rst):
#   square, 210 um at 33%, density 0.45: columns stacked; 82,622 overflows
#   square, 232 um at 27%, density 0.38: columns stacked, each about 200 um wide and 116 um
#     high; 13,024 overflows, all but 5 between x = 60 and 140 um, 12,792 horizontal
#   187 um by 279 um at 28%, density 0.35: columns side by side, each about 93 um wide and
#     270 um high; 412,060 overflows on M3 and M5 across the middle
# Overflow fell six times from 210 to 232 um, so the core is now square at 23.5%.
set core_utilization 0.235
set core_aspect 1.0

# Global placement
set place_density 0.33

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

# ECO
#
# The ECO routes every signal net again after its repairs, which on the scheduler would be a
# second full detailed route. Its routed database goes to the final views as it stands.
set eco_repair 0
set eco_setup_margin 0

# Global route
#
# The tile's layer adjustments (M2 0.20, M3 to M6 0.10) keep its detailed route short. The
# scheduler's route is ended after a set pass anyway, so its global route gets more of
# each layer, and no module loses a share.
set route_layer_adjustments {M2 0.15 M3-M6 0.05}
set route_fresh_after_repair 0
set route_crowded_modules {}

# Detailed route
#
# The scheduler's first route ends after its first pass, faults and all, with one round of
# antenna repair, so that its database reaches extraction, GDS and sign-off, and the top's
# GDS, while a longer route is judged by its violation counts.
set route_end_iteration 1
set antenna_rounds 1

# Spare clusters
#
# 2.5% of the cell area at placement keeps spares above the required 2% once the clock
# tree and hold repair have added their cells.
set spare_pitch 26.0
set spare_share 0.025

# Scan
set scan_chains 2
