# Global route, repair on routed parasitics, antenna repair

set multi_corner 1
set ::clock_tree_built 1
source flow/common.tcl
source flow/clock.tcl
open_stage 10_cts
set_propagated_clock [all_clocks]

# Partition layers: signals M2 to M6, the clock tree from M4
set_routing_layers -signal M2-M6 -clock M4-M6
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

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

# Legalizes the cells that a repair added or resized and routes their nets again,
# writing the congestion report under the given name
proc route_repairs {report} {
  global build
  global_route -start_incremental
  connect_supplies
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/$report.rpt
}

# Overflow is left for the detailed router or for the next floorplan, and always reported
global_route -congestion_iterations 30 -congestion_report_file $build/reports/11_congestion.rpt \
  -allow_congestion -verbose

# Repair on the routed wires
#
# The repair aims route_slew_margin percent below the slew limit (10 unless the level sets
# it): the extracted tile once read slews up to 5% above these estimates (0.336 ns on a 0.32
# limit), and a level whose detailed route lengthens its nets more sets a wider margin.
if {![info exists route_slew_margin]} {
  set route_slew_margin 10
}
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin
route_repairs 11_congestion_repair_design

estimate_parasitics -global_routing
if {$repair_setup} {
  repair_timing -setup -setup_margin $route_setup_margin {*}$setup_repair_args
  source flow/slvt.tcl
  limit_slvt 0.31
}
repair_timing -hold -hold_margin $hold_margin
route_repairs 11_congestion_repair_timing

# A fresh global route after the repairs, where the level asks for it
#
# The incremental routes above place each repaired net on what capacity is left, and with
# a crowded module that sent nets round it: on tile-route-6 a net of 36 um from driver to
# loads at the subswitch got a guide 85 um by 44 um and was routed over about 220 um, the
# worst of 110 slew misses at sign-off. A fresh route of the same database kept that net on
# its span. Slew is repaired once more on the fresh wires.
if {$route_fresh_after_repair} {
  global_route -congestion_iterations 30 -congestion_report_file $build/reports/11_congestion_final.rpt \
    -allow_congestion -verbose
  estimate_parasitics -global_routing
  repair_design -slew_margin $route_slew_margin
  route_repairs 11_congestion_final_repair
}

estimate_parasitics -global_routing
report_check_types -max_slew -violators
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
