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
# The top keeps its signals and its tree off every layer over a partition (M1 to M6 are the
# partition's, and M7 is obstructed there for its supply straps by flow/xbar_plane/global_place.tcl),
# so a tree wire whose driver and load lie on two sides of a partition has no route of one
# bend: plane-route-3 overflowed by 385 on such a net across tile 2, and on plane-probe-2 the
# global route stopped with GRT-0183 on a net from north of tile 3 to south of it. Each such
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

# Whether a horizontal wire at y between x1 and x2, or a vertical one at x between y1 and y2,
# runs over a partition or the notch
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
  global blockers notch
  foreach box $blockers {
    lassign $box left bottom right top
    if {$x > $left + 0.5 && $x < $right - 0.5 && max($y1, $y2) > $bottom + 0.5 && min($y1, $y2) < $top - 0.5} {
      return 1
    }
  }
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

# The scheduler's own feed
#
# The scheduler's view has the largest insertion delay (592 ps at SS against the tile's
# 274), so its pin sets the time that every other side is delayed to. The tree builder
# reached it from the far end of its macro tree: its pin, at the scheduler's north-east
# corner, had 689 ps at SS, and the balance then delayed the top's registers and the tiles
# to 1,281 ps. The pin is now taken off that tree and fed from the tree's root net by a
# chain of its own, which runs down to the channel between the scheduler and the notch
# and along it, with a buffer every 90 um or less. Buffers left without a load on the old
# path are removed.
set feed_buffer BUFx12_ASAP7_75t_L
set feed_spacing 90.0

# The first net from the clock port with more than one load
proc tree_root_net {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Removes the buffers above a net that has lost its last load, up to a net that still has one
proc remove_unloaded {net} {
  while {1} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    puts "clock feed: removed [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

set sched_clk [[$block findInst u_sched] findITerm clk]
set old_net [$sched_clk getNet]
set root_net [tree_root_net]
set root_point [pin_point [net_driver $root_net]]
set sched_point [pin_point $sched_clk]
set sched_box [[$block findInst u_sched] getBBox]
set channel_y [expr {([um [$sched_box yMax]] + [lindex $notch 1]) / 2.0}]
set corners [list $root_point [list [lindex $root_point 0] $channel_y] \
  [list [lindex $sched_point 0] $channel_y] $sched_point]
foreach {from to} [list {*}[lrange $corners 0 1] {*}[lrange $corners 1 2] {*}[lrange $corners 2 3]] {
  if {![one_bend $from $to]} {
    error "clock feed: the leg from $from to $to crosses a partition or the notch"
  }
}
$sched_clk disconnect
$sched_clk connect $root_net
remove_unloaded $old_net

# Buffer points every feed_spacing along the three legs, from the root towards the pin
set points {}
set length 0.0
set legs {}
for {set i 0} {$i < 3} {incr i} {
  lappend legs [list {*}[lindex $corners $i] {*}[lindex $corners [expr {$i + 1}]]]
}
foreach leg $legs {
  set length [expr {$length + abs([lindex $leg 2] - [lindex $leg 0]) + abs([lindex $leg 3] - [lindex $leg 1])}]
}
set count [expr {int(ceil($length / $feed_spacing)) - 1}]
set step [expr {$length / ($count + 1)}]
for {set k 1} {$k <= $count} {incr k} {
  set at [expr {$k * $step}]
  foreach leg $legs {
    lassign $leg x1 y1 x2 y2
    set leg_length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$at <= $leg_length} {
      set f [expr {$leg_length > 0 ? $at / $leg_length : 0}]
      lappend points [list [expr {$x1 + $f * ($x2 - $x1)}] [expr {$y1 + $f * ($y2 - $y1)}]]
      break
    }
    set at [expr {$at - $leg_length}]
  }
}
foreach point $points {
  insert_buffer -buffer_cell $feed_buffer -load_pins [get_pins u_sched/clk] -location $point \
    -buffer_name clock_feed
}
puts [format "clock feed: u_sched/clk from [$root_net getName] over %.0f um through %d buffers" $length [llength $points]]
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
# roughly, so the early sides are delayed by buffers towards the latest side, at SS.
#
# The target is the latest side as the tree left it, and it stays fixed. A side gets one
# more buffer in a round only while it lies more than half a buffer's delay before the
# target, so that no side passes the target by more than that. The first version moved
# the target to the latest side of each round and added a buffer wherever a side lay 10 ps
# before it. With a buffer of 16 ps that oscillated: in plane-route-4 it ended at its limit
# of 40 rounds with 151 buffers, 25 or more in series on every side, and an insertion delay
# of 1.36 ns at SS where the tree alone gave about 0.9 ns.
set balance_buffer BUFx2_ASAP7_75t_L

proc balance_state {} {
  estimate_parasitics -placement
  set inside [dict get [report_partition_clocks 6_cts_balance] slow]
  set registers [register_arrival slow]
  return [list $registers $inside]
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
lassign [balance_state] registers inside
set target [tcl::mathfunc::max $registers {*}[dict values $inside]]
set step 0.0
for {set round 0} {$round < 60} {incr round} {
  # Half a buffer's delay, as the last round measured it (16 ps or so), and 8 ps before
  # the first round
  set half [expr {$step > 0 ? $step / 2.0 : 8.0}]
  set early {}
  dict for {name time} $inside {
    if {$time < $target - $half} {
      lappend early $name
    }
  }
  set registers_early [expr {$registers < $target - $half}]
  if {![llength $early] && !$registers_early} break
  set before [dict merge $inside [dict create registers $registers]]
  foreach name $early {
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $name/clk] -buffer_name clock_balance
    incr added
  }
  set delayed $early
  if {$registers_early} {
    foreach net [register_subtrees] {
      insert_buffer -buffer_cell $balance_buffer -net [$net getName] -buffer_name clock_balance
      incr added
    }
    lappend delayed registers
  }
  global_connect
  leave_notch
  detailed_placement
  lassign [balance_state] registers inside
  set after [dict merge $inside [dict create registers $registers]]
  set steps {}
  foreach name $delayed {
    lappend steps [expr {[dict get $after $name] - [dict get $before $name]}]
  }
  set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  puts [format "clock balance: round %d, target %.1f ps, %d sides later by %.1f ps on average" \
    $round $target [llength $steps] $step]
}
puts [format "clock balance: %d buffers in %d rounds, target %.1f ps" $added $round $target]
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
