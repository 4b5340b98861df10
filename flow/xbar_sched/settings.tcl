# xbar_sched settings of the shared stages

# Core: utilization of the cells with scan flops, and height over width
#
# Wires, not cells, set the scheduler's area. Each column allocator connects its 96 mirror
# entries to its 32 output VCs in both iterations, and the placer gives each column a strip
# of the core, whose middle its wires then cross. Placement and a five-round global route
# were tried on cores of the netlist of commit 6e50163 (runs/xbar_sched_place.rst):
#   square, 210 um at 33%, density 0.45: columns stacked; 82,622 overflows
#   square, 232 um at 27%, density 0.38: 13,024 overflows, across the columns' middles
#   187 um by 279 um at 28%, density 0.35: columns side by side; 412,060 overflows
#   square, 249 um at 23.5%, density 0.33: no overflow, but 42% of the full track capacity
#     used after the tree and repairs, and the detailed route grew to 39 GB at 30% of its
#     first pass with 75,599 violations (sched-route-2)
#   square, 315 um at 14.7%, density 0.206: 31% of the full capacity at placement, against
#     the tile's 33% after repairs, which routed clean
# The core is now square at 14.7%.
set core_utilization 0.147
set core_aspect 1.0

# Global placement
# The same ratio of density to utilization as on the 249 um core, so that the cells spread
# over the whole core
set place_density 0.206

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

# ECO on the extracted wires
#
# The detailed route lengthens nets past the global route's estimates, and the routed wires
# are not repaired at global route, so the ECO repairs slew, setup and hold on the extracted
# wires. It routes again only the nets of the cells that it adds, resizes or moves and of the
# cells within 2 um of them, since a full route is a second detailed route of about three
# hours (flow/eco.tcl). Setup repair is bounded as at the other stages, to the worst paths.
set eco_repair 1
set eco_full_route 0
set eco_setup_margin 0
set eco_setup_args {-repair_tns 0 -max_passes 200 -skip_pin_swap}

# Far-load repeaters and clock buffers at slow sinks, as on the tile, so that no clock pin
# is slower than its limit at TT
set eco_far_load_cell BUFx4f_ASAP7_75t_R
set eco_clock_slew_limit 60
set eco_clock_sink_reach 15.0
set eco_clock_sink_cell BUFx4f_ASAP7_75t_L

# Global route
#
# M2 and M3 are held back further than on the tile (M2 0.20, M3 to M6 0.10), so that wires
# move up to M4 to M6, which the tile's adjustments left little used on this core.
set route_layer_adjustments {M2 0.35 M3 0.15 M4-M6 0.10}

# Slew at global route is repaired 10% under the limit on the routed wires, and again after the
# fresh route that follows the repairs. A wider margin there inserts so many repeaters that the
# repair, which routes the grid again for each of them, does not end in useful time, and a
# repair on the placement's estimate before the first route crowds the route and lengthens its
# wires. The ECO on the extracted wires repairs what the detailed route leaves over the limit.
set route_slew_margin 10
set route_fresh_after_repair 1
set route_crowded_modules {}

# Detailed route
#
# The route ends after its seventh pass, faults and all, so that a route that does not
# converge still leaves a database for the later stages; the tile's route is clean by then.
# Antenna repair is not run: each round ends in a second detailed route of every net, about as
# long as the first, so antenna faults stay in the check's report and are listed as misses.
set route_end_iteration 7
set antenna_rounds 0

# On the global route's 0.57 um gcells the route's memory reached 25 GB at 10% of its first
# pass whatever the thread count; on gcells twice as wide it held 13.5 GB there.
set route_gcell_scale 2

# Spare clusters
#
# 2.5% of the cell area at placement keeps spares above the required 2% once the clock
# tree and hold repair have added their cells.
set spare_pitch 26.0
set spare_share 0.025

# Scan
set scan_chains 2
