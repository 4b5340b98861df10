# xbar_plane global route, repair on routed parasitics at SS and FF, antennas

set previous_stage 6_cts
set multi_corner 1
source flow/xbar_plane/open.tcl
source flow/xbar_plane/clock.tcl

# Layers
#
# M2 and M3 keep only part of their capacity, as the track count of the floorplan assumes,
# because the top's rows are full of rails, pins and repeaters there. M4 to M7 keep all of
# theirs, because the band's M6 overflowed by 309 at 90%.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.0

# Fifteen rounds of rip-up bound the run, and what overflows after them is reported.
# Resistance-aware routing is left off. With it the route was still in its tenth round
# after 13 minutes, where without it the overflow was gone in 6.
global_route -congestion_report_file $build/reports/7_congestion.rpt -congestion_iterations 15 \
  -allow_congestion -verbose

# Port budgets from the built tree on the routed wires, with scan_en lifted as in the clock
# tree stage. As first read, they count from an ideal clock and every port path fails by its
# clock latency.
estimate_parasitics -global_routing
read_constraints
unset_case_analysis [get_ports scan_en]
report_tns
report_wns

# Repair on the routed wires
repair_design
global_route -start_incremental
global_connect
leave_notch
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_buffer_removal -setup_margin 0
repair_timing -hold -hold_margin 8
global_route -start_incremental
global_connect
leave_notch
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_congestion_repair_timing.rpt

# Reports at both corners on routed estimates
estimate_parasitics -global_routing
report_partition_clocks 7_global_route
report_corners 7_global_route_timing

# Antennas
#
# The report above comes first, because estimate_parasitics -global_routing refuses to run
# after repair_antennas (EST-0005).
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $build/reports/7_antennas.rpt

write_db $build/7_global_route.odb
write_guides $build/7_global_route.guide
