# Detailed route, then antenna repair until clean or three rounds

source flow/common.tcl
open_stage 11_global_route

set_routing_layers -signal M2-M6 -clock M4-M6
# A report every fourth pass shows where a stalled route stands, since the database is only
# written at the end
set route_args [list -output_drc $build/reports/12_route_drc.rpt -drc_report_iter_step 4 -verbose 1]
# A level may end its route after a given pass, faults and all, so that a route that does
# not converge still leaves a database for the later stages to show its problems
if {[info exists route_end_iteration]} {
  lappend route_args -droute_end_iter $route_end_iteration
}

detailed_route {*}$route_args

set rounds [expr {[info exists antenna_rounds] ? $antenna_rounds : 3}]
set round 0
while {[check_antennas -report_file $build/reports/12_antennas.rpt] > 0 && $round < $rounds} {
  repair_antennas -iterations 3 -ratio_margin 10
  detailed_route {*}$route_args
  incr round
}

save_stage 12_detail_route
