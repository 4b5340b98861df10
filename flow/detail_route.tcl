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

# GCell grid of the route
#
# A level may route on gcells coarser than those of its global route. The router's memory
# grows with each area that it has routed in its first pass, and on the scheduler's 315 um
# core that reached 45 GB at 60% of the pass on the global route's 0.57 um gcells, whatever the
# thread count. Coarser gcells make fewer, larger routing windows, and the guides are read
# onto the coarser grid.
if {[info exists route_gcell_scale] && $route_gcell_scale > 1} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] * $route_gcell_scale}]
  set die [$block getDieArea]
  $grid resetGrid
  $grid addGridPatternX 0 [expr {[$die xMax] / $step}] $step
  $grid addGridPatternY 0 [expr {[$die yMax] / $step}] $step
  puts "detailed route: gcells of [expr {$step / double([$block getDbUnitsPerMicron])}] um"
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
