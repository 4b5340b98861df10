# ECO, second round: repeaters at the far loads, on the first round's own extraction
#
# Starts from 14_eco_route (flow/eco.tcl). Every net with a load over the slew limit gets a
# repeater at the centre of its failing loads, and slow clock sinks get a clock buffer beside
# them (flow/far_loads.tcl). Only the changed nets and
# those of cells within 2 um of a new repeater are routed again: with the changed nets alone,
# a route of this kind once stopped with DRT-1231 on an untouched pin beside a new cell.
# Then fill, and the final database with its DEF and netlist.

set multi_corner 1
set ::clock_tree_built 1
source flow/common.tcl
source flow/clock.tcl
source flow/eco_route.tcl
source flow/far_loads.tcl
open_stage 14_eco_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A level without an ECO keeps its routed database as it stands, fill included
if {!$eco_repair} {
  puts "eco: none on $level, the routed database is kept"
  save_final_stage 14_eco
  exit
}

# The first round's parasitics come from an extraction run in a session of its own
# (flow/final_report.tcl, STAGE=14_eco_route). extract_parasitics re-encodes the wires that
# it measures, and not shape for shape: with it run in this session, the partial route below
# found over a million violations among the wires that it was meant to keep, and the saved
# database would have carried those wires.
if {[info exists eco_far_load_cell]} {
  remove_fillers
  read_spef -corner slow $build/14_eco_route.spef
  read_spef -corner fast $build/14_eco_route.spef
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -violators

  set before_repeaters [dict create]
  foreach inst [$block getInsts] {
    dict set before_repeaters [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set changed [add_far_load_repeaters $eco_far_load_cell]
  if {[info exists eco_clock_slew_limit]} {
    lappend changed {*}[buffer_slow_clock_sinks $eco_clock_slew_limit $eco_clock_sink_reach \
      $eco_clock_sink_cell]
  }
  detailed_placement
  set new_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    } elseif {![dict exists $before_repeaters [$inst getName]]} {
      lappend new_boxes [$inst getBBox]
    }
  }
  check_placement
  set reroute [dict create]
  foreach name $changed {
    dict set reroute $name [$block findNet $name]
  }
  set reroute [add_neighbour_nets $reroute $new_boxes 2.0]
  foreach net [dict values $reroute] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $new_boxes] far-load repeaters and clock buffers, [dict size $reroute] nets routed again"
  # Without a report file of its own, the incremental route's congestion markers went to a
  # file named after a net, which could not be opened (ODB-0269), and the stage stopped.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/14_eco_far_loads_congestion.rpt
  set unrouted [unrouted_signal_nets]
  puts "eco: $unrouted signal nets without wires before the detailed route"
  if {[llength $new_boxes] > 0} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    route_and_repair_antennas 14_eco_far_loads
  }
}

fill_rows
connect_supplies
save_final_stage 14_eco
