# xbar_plane global route, congestion and setup on routed estimates

set previous_stage 5_place
source flow/xbar_plane/open.tcl

# Layers
#
# M2 and M3 keep only part of their capacity, as the track count of the floorplan assumes,
# because the top's rows are full of rails, pins and repeaters there. M4 to M7 keep 90%,
# since the partitions' edge pins stand on every M6 track and their crossings need each one.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.1

# Ten rounds of rip-up bound the run, and what overflows after them is reported
global_route -congestion_report_file $build/reports/6_congestion.rpt -congestion_iterations 10 \
  -allow_congestion -verbose

# Setup at SS on global-route parasitics
estimate_parasitics -global_routing
sta::redirect_file_begin $build/reports/6_global_route_timing.rpt
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1
sta::redirect_file_end
report_tns
report_wns

write_db $build/6_global_route.odb
write_guides $build/6_global_route.guide
