# Timing and slew ECO on the routed, extracted partition, first round
#
# Repairs on the extracted wires and a detailed route of the nets that they changed (or of
# every signal net, with eco_full_route), saved as 14_eco_route.
# The far-load round (flow/eco_far_loads.tcl) starts from that database.

set multi_corner 1
set ::clock_tree_built 1
source flow/common.tcl
source flow/clock.tcl
source flow/eco_route.tcl
open_stage 13_final
set_propagated_clock [all_clocks]
read_spef -corner slow $build/13_final.spef
read_spef -corner fast $build/13_final.spef
set block [ord::get_db_block]

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# A level without an ECO keeps its routed database as it stands, except that the signal
# nets of any violation that its detailed route left (a route ended after a given pass) lose
# their wires and are routed again on their guides
if {!$eco_repair} {
  set faulty [route_violation_nets $build/reports/12_route_drc.rpt]
  puts "eco: no repair on $level; [llength $faulty] signal nets in the detailed route's violations"
  if {[llength $faulty] > 0} {
    foreach net $faulty {
      puts "eco: routing [$net getName] again"
      odb::dbWire_destroy [$net getWire]
    }
    set_routing_layers -signal M2-M6 -clock M4-M6
    route_and_repair_antennas 14_eco_route
    set left [route_violation_count $build/reports/14_eco_route_drc.rpt]
    puts "eco: $left violations after the route of those nets"
  }
  save_stage 14_eco_route
  exit
}

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Repairs on the extracted wires
#
# Slew first, aiming 10% under the limit, then setup at the slow corner and hold at the
# fast one. The clock tree is left as built.
repair_design -slew_margin 10
if {![info exists eco_setup_args]} {
  set eco_setup_args {-repair_tns 100 -skip_pin_swap}
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_args
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" \
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
connect_supplies
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved are routed again, with the nets of the cells within 2 um
# of a new, resized or moved cell unless the level routes every net again
set touched {}
set changed_boxes {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  lappend changed_boxes [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $added cells added, [llength $changed_boxes] cells new, resized or moved, [dict size $touched] nets with new pins"

# Signal nets of any violation that the detailed route left are routed again with them
if {[file exists $build/reports/12_route_drc.rpt]} {
  set faulty [route_violation_nets $build/reports/12_route_drc.rpt]
  foreach net $faulty {
    dict set touched [$net getName] $net
  }
  puts "eco: [llength $faulty] signal nets in the detailed route's violations routed again too"
}
if {!$eco_full_route} {
  set touched [add_neighbour_nets $touched $changed_boxes 2.0]
  puts "eco: [dict size $touched] nets routed again with those of the cells within 2 um"
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/14_eco_congestion.rpt

# With eco_full_route, every signal net is routed again on its guide, the clock tree stays.
# With only the touched nets taken up, the tile's route once stopped in its third pass with
# DRT-1231 on the scan input of an untouched flop beside a new hold buffer; the route now
# takes up the nets over such a pin and starts again (flow/eco_route.tcl).
if {$eco_full_route} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [unrouted_signal_nets] signal nets without wires before the detailed route"

set_routing_layers -signal M2-M6 -clock M4-M6
route_and_repair_antennas 14_eco_route

save_stage 14_eco_route
