# xbar_plane detailed route on M1 to M7, then antenna repair until clean or three rounds

set previous_stage 7_global_route
source flow/xbar_plane/open.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list -bottom_routing_layer M1 -top_routing_layer M7 \
  -output_drc $build/reports/8_route_drc.rpt -verbose 1]

detailed_route {*}$route_args

set round 0
while {[check_antennas -report_file $build/reports/8_antennas.rpt] > 0 && $round < 3} {
  repair_antennas -iterations 3 -ratio_margin 10
  detailed_route {*}$route_args
  incr round
}

write_db $build/8_detail_route.odb
