# Views, the database of the stage before, constraints and wire RC of a top-level stage

set build build/xbar_plane
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/procs.tcl

# Cell and partition views
#
# Each partition's view of a corner was written in a session of its own.
source $platform/liberty_suppressions.tcl
read_cell_views {AO * INVBUF * OA * SIMPLE * SEQ *} \
  [list $::env(PLANE_TILE_VIEWS)/xbar_tile_CORNER.lib $::env(PLANE_SCHED_VIEWS)/xbar_sched_CORNER.lib]

read_db $build/$previous_stage.odb
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}]

read_sdc $::env(PLANE_SDC)

# Port budgets after the tree
#
# Once the tree is built, the port budgets count from the register nearest the mean clock
# arrival, which is chosen when the SDC is read. Stages after the tree therefore read it
# again once their parasitics are in. Read without them, the choice fell on a register 51 ps
# after the mean. OpenSTA refuses a second read of those budgets, so the first read stays
# ideal, and it is still needed because global routing finds the clock nets by it.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(PLANE_SDC)
  set_propagated_clock [all_clocks]
}

# Setup and hold at both corners into a report of the stage, and the totals in the log.
# With -clock_skew the report begins with the skew of the tree.
proc report_corners {name args} {
  global build
  sta::redirect_file_begin $build/reports/$name.rpt
  if {"-clock_skew" in $args} {
    report_clock_skew -setup
    report_clock_skew -hold
  }
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1
  sta::redirect_file_end
  report_tns
  report_wns
  report_worst_slack -min
  report_design_area
}

set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Moves every cell that repair left in the notch, where there are no rows, to the nearer
# of the notch's two inner edges, so that legalization finds a site close by
proc leave_notch {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set margin [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
  set left [expr {[$die xMax] / 2 - $margin}]
  set bottom [expr {[$die yMax] / 2 - $margin}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $left || [$box yMax] <= $bottom} continue
    if {[$box xMax] - $left < [$box yMax] - $bottom} {
      $inst setLocation [expr {$left - [$box getDX]}] [$box yMin]
    } else {
      $inst setLocation [$box xMin] [expr {$bottom - [$box getDY]}]
    }
    incr moved
  }
  puts "notch: $moved cells moved out"
}
