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
# sched-route-8's database, kept as routed, read 2,833 pins over the slew limit (worst
# 1.332 ns), hold -30.4 ps at FF and an AO222x2 of the allocation loop driving 77 fF of
# unbuffered wire. The ECO repairs slew, setup and hold on the extracted wires and routes
# again only the nets of the cells that it adds, resizes or moves and of the cells within
# 2 um of them: a full route would be a second detailed route of about three hours, while
# a partial route of a few nets ended in about 40 minutes (flow/eco.tcl). Setup repair is
# bounded as at the other stages, to the worst paths.
set eco_repair 1
set eco_full_route 0
set eco_setup_margin 0
set eco_setup_args {-repair_tns 0 -max_passes 200 -skip_pin_swap}

# Far-load repeaters and clock buffers at slow sinks, as on the tile: sched-route-8 read
# one spare flop's clock pin at 66.6 ps at TT against 60
set eco_far_load_cell BUFx4f_ASAP7_75t_R
set eco_clock_slew_limit 60
set eco_clock_sink_reach 15.0
set eco_clock_sink_cell BUFx4f_ASAP7_75t_L

# Global route
#
# On the 315 um core at placement, with the tile's adjustments (M2 0.20, M3 to M6 0.10), global
# route used M2 to 38.6% of its full capacity against the tile's 30.6%, and M5 and M6 to only
# 18% and 23%. M2 and M3 are held back further, so that wires move up to M4 to M6. The
# fresh route after the repairs is the tile's, which halved its slew misses.
set route_layer_adjustments {M2 0.35 M3 0.15 M4-M6 0.10}
set route_fresh_after_repair 1

# Slew margin of the repairs at global route
#
# Repaired 10% under the limit, sched-route-8's extracted wires read 2,833 pins over it at
# SS: its detailed route lengthened nets as the tile's did, whose 25% margin put such nets
# back under the limit.
set route_slew_margin 25

# That repair on the routed wires rerouted the grid for each repeater and had not ended its
# first report line after 2 h 20 min (sched-route-9), so slew is first repaired on wires
# estimated from placement (flow/global_route.tcl). At the same 25% margin the estimated wires
# were too short: 6,181 buffers on 3,004 nets, and the repair on the routed wires after them
# was again rerouting the grid for each repeater 40 minutes later (sched-route-10). At 50%
# under the limit the estimate took 22,345 buffers on 8,893 nets, and the routed repair after
# them was still rerouting the grid for each repair 22 minutes in (sched-route-10), so the
# routed repair is still too slow at this level.
set route_estimate_slew_margin 50
set route_crowded_modules {}

# Detailed route
#
# The first route (sched-route-1) was ended after its first pass so that the database would
# reach extraction and GDS early; that run was stopped inside pass 0 at 18 GB with four
# threads. The route now runs up to pass 7, where the tile's route had fallen from 29,641
# violations to none by its seventh pass. Antenna repair is not run on the scheduler: each
# round ends in a second detailed route, which rips up and routes every net again (about as
# long as the first), so antenna faults stay in the check's report and are listed as misses.
set route_end_iteration 7
set antenna_rounds 0

# The route ran out of memory on the global route's 0.57 um gcells (sched-route-3 and
# sched-route-4): 25 GB at 10% of the first pass with four, six or eight threads alike. On
# gcells twice as wide it held 13.5 GB at 10%.
set route_gcell_scale 2

# Spare clusters
#
# 2.5% of the cell area at placement keeps spares above the required 2% once the clock
# tree and hold repair have added their cells.
set spare_pitch 26.0
set spare_share 0.025

# Scan
set scan_chains 2
