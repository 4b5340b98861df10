# xbar_tile settings of the shared stages

# Global placement
set place_density 0.60
set place_timing_driven 1

# Setup repair after placement
set repair_setup 1
set setup_repair_args {-repair_tns 100}

# Setup margin at global route
#
# The extracted tile of tile-route-4 missed by 10.9 ps where global route had read -11 ps,
# so global route repairs to 10 ps of positive slack. Margins are in the SDC's unit, ps.
set route_setup_margin 10

# Global route
#
# Layer adjustments of M2 0.20 and M3 to M6 0.10 keep detailed routing short. The fresh
# route after the repairs is described in flow/global_route.tcl.
set route_layer_adjustments {M2 0.20 M3-M6 0.10}
set route_fresh_after_repair 1

# Slew margin of the repairs at global route
#
# tile-route-10's detailed route, repaired here 10% under the limit, read 101 pins over it on
# its extraction, worst 0.376 ns against 0.32: the routed wires of those nets came out up to
# about 30% slower than their global routes. A 25% margin puts such a net back under the
# limit after the same lengthening.
set route_slew_margin 25

# Crowded modules at global route
#
# Detailed routing of tile-route-5 stalled at 250 faults, all on M2 to M4 over the subswitch,
# whose crossbar wiring global route had packed into M2 and M3 there without overflow.
set route_crowded_modules {u_subswitch {M2 0.55 M3 0.45}}

# ECO on the extracted wires
set eco_repair 1

# Route of the ECO's first round
#
# 0 routes again only the nets of new, resized and moved cells and of the cells within 2 um
# of them, and keeps every other net's extracted wires; 1 routes every signal net again.
# tile-route-7 and -10 used the full route, and each time it sent a few subswitch nets that
# had been routed on their span round the module (0.700 ns of slew in tile-route-10). The
# partial route of tile-route-11 (23,410 nets) stopped once with DRT-1231, and its restart
# stalled at 3,855 violations for 58 passes, so the full route is used.
set eco_full_route 1

# Setup margin of the ECO on extracted wires
#
# With 5 ps, tile-route-6 met setup at sign-off by 0.04 ps on its worst output, and the
# flow's own extraction after the ECO's route read -5.3 ps there: the route after the
# repairs takes back about 10 ps.
set eco_setup_margin 15

# Repeaters at the far loads of nets that the ECO's route sends round the subswitch
#
# tile-route-7 left 52 pins over the slew limit after its ECO, all on five subswitch nets
# whose route came back longer than the one that the ECO had repaired on.
set eco_far_load_cell BUFx4f_ASAP7_75t_R

# Clock buffers at slow sinks in the same round
#
# Sign-off's clock slew limit is 60 ps at TT. On tile-route-12's extraction the slow corner
# read 10% above TT on the slowest leaf (72.5 against 65.8 ps), so a limit of 60 ps at the slow
# corner keeps about 5 ps of margin at TT. Sinks within 15 um share a buffer.
set eco_clock_slew_limit 60
set eco_clock_sink_reach 15.0
set eco_clock_sink_cell BUFx4f_ASAP7_75t_L

# Spare clusters
#
# 2.5% of the cell area at placement keeps spares above the required 2% once the clock
# tree and hold repair have added their cells.
set spare_pitch 26.0
set spare_share 0.025

# Scan
set scan_chains 5
