# Timing and slew ECO on the routed, extracted partition

set multi_corner 1
set ::clock_tree_built 1
source flow/common.tcl
source flow/clock.tcl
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

# A level without an ECO keeps its routed database as it stands
if {!$eco_repair} {
  puts "eco: none on $level, the routed database is kept"
  save_final_stage 14_eco
  exit
}

# Cells as they stand, and the nets that a later edit must route again
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# Only new and resized cells move in legalization
proc legalize_changes {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Signal nets on every cell that was added, resized or moved since the snapshot, and, with
# a reach in um, on every cell within that reach of one
proc changed_nets {before {reach -1}} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] \
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    lappend changed $inst
  }
  set cells $changed
  if {$reach >= 0} {
    set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set bin [expr {5 * [$block getDbUnitsPerMicron]}]
    set bins {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
    }
    foreach inst $changed {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $margin}]
      set y0 [expr {[$box yMin] - $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y1 [expr {[$box yMax] + $margin}]
      for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $bins $bx,$by]} continue
          foreach near [dict get $bins $bx,$by] {
            set other [$near getBBox]
            if {[$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1} {
              lappend cells $near
            }
          }
        }
      }
    }
  }
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $nets] nets to route again"
  return [dict values $nets]
}

proc route_signals {report} {
  global build
  set_routing_layers -signal M2-M6 -clock M4-M6
  set route_args [list -output_drc $build/reports/$report.rpt -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas -report_file $build/reports/${report}_antennas.rpt] > 0 && $round < 3} {
    repair_antennas -iterations 3 -ratio_margin 10
    detailed_route {*}$route_args
    incr round
  }
}

set before [cell_snapshot]
remove_fillers
global_route -start_incremental

# Repairs on the extracted wires
#
# Slew first, aiming 10% under the limit, then setup at the slow corner and hold at the
# fast one. The clock tree is left as built.
repair_design -slew_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
legalize_changes $before

foreach net [changed_nets $before] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/14_eco_congestion.rpt

# Every signal net is routed again on its guide, the clock tree stays. With only the touched
# nets taken up, the tile's route stopped in its third pass with DRT-1231 on the scan input of
# an untouched flop beside a new hold buffer.
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_signals 14_eco_route_drc

# Slew on the new wires
#
# The full route above moves wires, and in the crowded subswitch some nets come back much
# longer: tile-route-7 read 52 pins over the slew limit after it, worst 0.524 ns on a net of
# 49.8 fF, where the repairs had seen none. Those drivers are sized or buffered once more on
# the new wires, and only the nets of the changed cells and of their neighbours within
# 2 um are routed again, the neighbours because of the DRT-1231 above.
if {[info exists eco_slew_round] && $eco_slew_round} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/14_eco_route.spef
  file delete $level.totCap
  read_spef -corner slow $build/14_eco_route.spef
  read_spef -corner fast $build/14_eco_route.spef
  report_check_types -max_slew -violators

  set before [cell_snapshot]
  global_route -start_incremental
  repair_design -slew_margin 10
  repair_timing -hold -hold_margin $hold_margin
  legalize_changes $before
  foreach net [changed_nets $before 2.0] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/14_eco_slew_congestion.rpt
  route_signals 14_eco_slew_route_drc
}

# Fill and the final views
fill_rows
connect_supplies
save_final_stage 14_eco
