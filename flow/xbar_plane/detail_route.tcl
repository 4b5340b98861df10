# xbar_plane detailed route up to M7, then antenna repair until clean or three rounds

set previous_stage 7_global_route
source flow/xbar_plane/open.tcl

# The router takes its layers from set_routing_layers, and refuses the older
# -bottom_routing_layer and -top_routing_layer (DRT-0509). A report every fourth pass shows
# where a stalled route stands.
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list -output_drc $build/reports/8_route_drc.rpt -drc_report_iter_step 4 -verbose 1]

detailed_route {*}$route_args

set round 0
while {[check_antennas -report_file $build/reports/8_antennas.rpt] > 0 && $round < 3} {
  repair_antennas -iterations 3 -ratio_margin 10
  detailed_route {*}$route_args
  incr round
}

write_db $build/8_detail_route.odb
