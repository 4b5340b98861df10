# xbar_plane clock tree, balanced to the partitions' insertion delay, then setup and hold repair

set previous_stage 5_place
set multi_corner 1
source flow/xbar_plane/open.tcl
source flow/xbar_plane/clock.tcl

# Scan enable
#
# Case analysis holds scan_en in func, so repair after placement left its net unbuffered.
# It stays lifted through hold repair below, so that the shift paths of chain 22 are
# repaired too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
global_connect
leave_notch
detailed_placement

# Tree
#
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above, and
# M5 has 19 ohm/um, so the tree is estimated on M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
global_connect
leave_notch
detailed_placement

# Waypoints of the tree
#
# Over a partition the top has only M7, which is vertical, so a tree wire whose driver and
# load lie east and west of a partition has no route of one bend (plane-route-3 overflowed by
# 385 on such a net across tile 2, where global route would not take the channel). Each such
# load is put behind a buffer at a corner of the partition, out in the channel, from which
# both wires have a route of one bend.
set blockers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blockers [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set die [$block getDieArea]
set die_box [list 0 0 [um [$die xMax]] [um [$die yMax]]]
set notch [list [expr {[lindex $die_box 2] / 2}] [expr {[lindex $die_box 3] / 2}] {*}[lrange $die_box 2 3]]

# Whether a horizontal wire at y between x1 and x2 runs over a partition or the notch, or a
# vertical one at x between y1 and y2 runs over the notch
proc crosses_horizontal {y x1 x2} {
  global blockers notch
  foreach box [list {*}$blockers $notch] {
    lassign $box left bottom right top
    if {$y > $bottom + 0.5 && $y < $top - 0.5 && max($x1, $x2) > $left + 0.5 && min($x1, $x2) < $right - 0.5} {
      return 1
    }
  }
  return 0
}
proc crosses_vertical {x y1 y2} {
  global notch
  lassign $notch left bottom right top
  return [expr {$x > $left + 0.5 && max($y1, $y2) > $bottom + 0.5}]
}

# Whether one of the two routes of one bend between two points is free
proc one_bend {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set first [expr {![crosses_horizontal $y1 $x1 $x2] && ![crosses_vertical $x2 $y1 $y2]}]
  set second [expr {![crosses_vertical $x1 $y1 $y2] && ![crosses_horizontal $y2 $x1 $x2]}]
  return [expr {$first || $second}]
}

# Whether a point lies in a partition or the notch
proc covered {point} {
  global blockers notch
  lassign $point x y
  foreach box [list {*}$blockers $notch] {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# The shortest waypoint, among the corners of every partition set out by half a channel,
# from which both wires have a route of one bend
proc clock_waypoint {from to} {
  global blockers die_box
  set best {}
  set best_length 1e9
  foreach box $blockers {
    lassign $box left bottom right top
    foreach x [list [expr {$left - 4.32}] [expr {$right + 4.32}]] {
      foreach y [list [expr {$bottom - 4.32}] [expr {$top + 4.32}]] {
        set point [list $x $y]
        if {$x < 1.08 || $y < 1.08 || $x > [lindex $die_box 2] - 1.08 || $y > [lindex $die_box 3] - 1.08} continue
        if {[covered $point] || ![one_bend $from $point] || ![one_bend $point $to]} continue
        set length [expr {abs([lindex $from 0] - $x) + abs([lindex $from 1] - $y) +
          abs($x - [lindex $to 0]) + abs($y - [lindex $to 1])}]
        if {$length < $best_length} {
          set best $point
          set best_length $length
        }
      }
    }
  }
  return $best
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [um $x] [um $y]]
}

set waypoints 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set from [pin_point $driver]
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set to [pin_point $iterm]
    if {[one_bend $from $to]} continue
    set point [clock_waypoint $from $to]
    if {$point eq ""} {
      puts "clock waypoint: none found for [$iterm getName] on [$net getName]"
      continue
    }
    dict lappend groups $point [get_pins [$iterm getName]]
  }
  dict for {point pins} $groups {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location $point \
      -buffer_name clock_waypoint
    puts "clock waypoint: [llength $pins] loads of [$net getName] through ($point)"
    incr waypoints
  }
}
puts "clock waypoints: $waypoints"
global_connect
leave_notch
detailed_placement
estimate_parasitics -placement
report_partition_clocks 6_cts_tree

# Balance
#
# A partition's registers are clocked at its pin's arrival plus the insertion delay of
# its view, and the top's registers must meet them there, because the crossings between
# partitions and the port budgets count from both. The tree builder balances the two only
# roughly, so the early side is delayed by buffers until every partition and the mean of
# the top's registers lie within 10 ps of the latest, at SS.
set balance_buffer BUFx2_ASAP7_75t_L
set tolerance 10.0

proc balance_state {} {
  global partitions
  estimate_parasitics -placement
  set inside [dict get [report_partition_clocks 6_cts_balance] slow]
  set registers [register_arrival slow]
  set latest [tcl::mathfunc::max $registers {*}[dict values $inside]]
  return [list $latest $registers $inside]
}

# Top-level nets of the tree whose sinks are all of one kind (registers or partitions)
# below a net that has both
proc register_subtrees {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [sink_kinds $net] registers partitions
    if {$partitions == 0} {
      if {$registers > 0} {
        lappend found $net
      }
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend queue $below
        }
      }
    }
  }
  return $found
}

# Count of registers and of partition pins below a net of the tree. The tree builder's
# dummy loads are buffers without an output net.
proc sink_kinds {net} {
  set registers 0
  set partitions 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      incr partitions
    } elseif {[string match BUF* [$master getName]]} {
      set below [[[$iterm getInst] findITerm Y] getNet]
      if {$below eq "NULL"} continue
      lassign [sink_kinds $below] below_registers below_partitions
      incr registers $below_registers
      incr partitions $below_partitions
    } else {
      incr registers
    }
  }
  return [list $registers $partitions]
}

set added 0
for {set round 0} {$round < 40} {incr round} {
  lassign [balance_state] latest registers inside
  set early {}
  dict for {name time} $inside {
    if {$time < $latest - $tolerance} {
      lappend early $name
    }
  }
  set registers_early [expr {$registers < $latest - $tolerance}]
  if {![llength $early] && !$registers_early} break
  foreach name $early {
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $name/clk] -buffer_name clock_balance
    incr added
  }
  if {$registers_early} {
    foreach net [register_subtrees] {
      insert_buffer -buffer_cell $balance_buffer -net [$net getName] -buffer_name clock_balance
      incr added
    }
  }
  global_connect
  leave_notch
  detailed_placement
}
puts "clock balance: $added buffers in $round rounds"
report_partition_clocks 6_cts_balanced

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(PLANE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Setup, then hold at the fast corner with 8 ps of margin for the routed wires and for
# flat timing across the hierarchy
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal -setup_margin 0
repair_timing -hold -hold_margin 8
global_connect
leave_notch
detailed_placement
check_placement

estimate_parasitics -placement
report_partition_clocks 6_cts
report_corners 6_cts -clock_skew

write_db $build/6_cts.odb
