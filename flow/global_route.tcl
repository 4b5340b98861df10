# Global route, repair on routed parasitics, antenna repair

set multi_corner 1
set ::clock_tree_built 1
source flow/common.tcl
source flow/clock.tcl
open_stage 10_cts
set_propagated_clock [all_clocks]

# Partition layers: signals M2 to M6, the clock tree from M4
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M6 0.10

# Crowded modules
#
# A module given here loses part of M2 and M3 over the middle 90% of its cells, so that
# global route lifts its longer wires to M4 and M5 before detailed routing meets them.
set block [ord::get_db_block]
foreach {prefix adjustments} $route_crowded_modules {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs [expr {$x / 1000.0}]
      lappend ys [expr {$y / 1000.0}]
    }
  }
  set count [llength $xs]
  if {$count == 0} {
    error "no cells under $prefix"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.05 * $count)}]
  set high [expr {int(0.95 * $count)}]
  set box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  puts "crowded module $prefix: $count cells, box $box"
  foreach {layer adjustment} $adjustments {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}

# Overflow is left for the detailed router or for the next floorplan, and always reported
global_route -congestion_iterations 30 -congestion_report_file $build/reports/11_congestion.rpt \
  -allow_congestion -verbose

# Repair on the routed wires
# The extracted tile read slews up to 5% above these estimates (0.336 ns on a 0.32 limit),
# so the repair aims 10% below the limit.
estimate_parasitics -global_routing
repair_design -slew_margin 10
global_route -start_incremental
connect_supplies
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/11_congestion_repair_design.rpt

estimate_parasitics -global_routing
if {$repair_setup} {
  repair_timing -setup -setup_margin $route_setup_margin {*}$setup_repair_args
  source flow/slvt.tcl
  limit_slvt 0.31
}
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
connect_supplies
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/11_congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_clock_latencies 11_global_route
puts [format "SLVT share %.1f%%" [expr {100 * [slvt_share]}]]
report_stage 11_global_route

# Antennas
#
# The report above is made first, because estimate_parasitics -global_routing refused
# to run after repair_antennas (EST-0005).
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $build/reports/11_antennas.rpt
save_stage 11_global_route
