# Targets of one level that the sign-off command does not measure, one line each

package require json

set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set placed_stage [dict get {xbar_tile 9_detail_place xbar_sched 9_detail_place xbar_plane 5_place} $level]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/$placed_stage.odb"}]
set signoff_runs [expr {[info exists ::env(SIGNOFF_RUNS)] ? $::env(SIGNOFF_RUNS) : "build/signoff"}]

# Limits of the specification, and the split of the static drop between the levels
set starting_utilization [dict get {xbar_tile 0.46 xbar_sched 0.50 xbar_plane {}} $level]
set slvt_limit 0.32
set spare_share_limit 0.02
set spare_reach_limit 30.0
set channel_limit 12.0
set partition_drop_limit 1.0
set top_drop_limit 1.5
set rail_drop_limit 2.5

set failures 0
proc result {name measured limit verdict {detail ""}} {
  global failures
  if {$verdict ne "PASS" && $verdict ne "N/A"} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-24s %-10s %-12s %-4s  %s" $name $measured $limit $verdict $detail]
}
proc verdict {condition} {
  return [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}]
}

if {![file readable $database]} {
  puts "targets: $level FAILED, no database $database"
  exit 1
}

# Views of the slow and fast corners; the RAM has only a typical view, read at both
source $platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {L R SL} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${version}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
puts "targets of $level in $database"

# A bad case damages the database here, or points at other reports
if {[info exists ::env(TARGETS_CASE)]} {
  source $::env(TARGETS_CASE)
}

# Cells
#
# Taps, spacers, decap and fill carry no logic, so they count neither as cells nor
# towards the spares' reach. Spare cells are named spare_<cluster>_<role> by the flow.
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
if {![llength $cells]} {
  puts "targets: $level FAILED, no standard cells in $database"
  exit 1
}

# Utilization
#
# Taps count with the cells, as they take row space. The starting figure is judged on the
# placed design, within one point either way.
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100 * ($cell_area + $tap_area) / $free_area}]
set text [format "%.0f um2 of cells and taps in %.0f um2 of core less macros" [expr {$cell_area + $tap_area}] $free_area]
if {$starting_utilization eq ""} {
  result utilization [format "%.1f%%" $utilization] - N/A "$text; the specification sets no starting figure for the top"
} elseif {[file rootname [file tail $database]] ne $placed_stage} {
  result utilization [format "%.1f%%" $utilization] [format "%.0f%%" [expr {100 * $starting_utilization}]] N/A \
    "$text; the starting figure is judged on $placed_stage"
} else {
  set target [expr {100 * $starting_utilization}]
  result utilization [format "%.1f%%" $utilization] [format "%.0f%% to %.0f%%" [expr {$target - 1}] [expr {$target + 1}]] [verdict {abs($utilization - $target) <= 1.0}] $text
}

# SLVT share
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
result slvt [format "%.1f%%" $share] [format "<= %.0f%%" [expr {100 * $slvt_limit}]] [verdict {$share <= 100 * $slvt_limit}] \
  "$slvt of [llength $cells] standard cells"

# Spare area and reach
#
# A cluster's centre is the mean of its cells' centres. An ECO wire runs along x and y,
# so the reach is measured that way, from each cell's centre.
set spare_area 0.0
set members {}
foreach inst $cells {
  if {[regexp {^(spare_\d+(?:_\d+)?)_[A-Za-z]} [$inst getName] -> cluster]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set box [$inst getBBox]
    dict lappend members $cluster [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set centres {}
dict for {cluster points} $members {
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  lappend centres [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set share [expr {100 * $spare_area / $cell_area}]
result spare_area [format "%.2f%%" $share] [format ">= %.0f%%" [expr {100 * $spare_share_limit}]] \
  [verdict {$share >= 100 * $spare_share_limit}] [format "%.1f um2 of %.0f um2 in %d clusters" $spare_area $cell_area [dict size $members]]

if {![llength $centres]} {
  result spare_reach - [format "<= %.0f um" $spare_reach_limit] FAIL "no spare cluster"
} else {
  set furthest 0.0
  set far_cell ""
  foreach inst $cells {
    if {![$inst isPlaced]} {
      set far_cell "[$inst getName] (not placed)"
      set furthest Inf
      break
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest Inf
    foreach {cx cy} $centres {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set straight [expr {hypot($x - $cx, $y - $cy)}]
      }
    }
    if {$nearest > $furthest} {
      set furthest $nearest
      set far_cell [format "%s at (%.1f, %.1f), %.1f um in a straight line" [$inst getName] $x $y $straight]
    }
  }
  result spare_reach [format "%.1f um" $furthest] [format "<= %.0f um" $spare_reach_limit] \
    [verdict {$furthest <= $spare_reach_limit}] "furthest cell $far_cell"
}

# Clock skew and insertion delay at the registers
#
# Only a database with a built tree is judged, at SS and FF, with propagated clocks and
# wires estimated from placement (the tree on M5, as the clock tree stage estimates it).
# Each register's arrival is midway between its early and late arrival, as sign-off reads
# it. Skew is the largest distance of a register from the mean, held for every register to
# the bar that sign-off sets for port registers (5% of the period, at least 30 ps).
# The specification sets no insertion delay. On a crossing between two partitions the
# clock paths inside them are not shared, and the 5% derate early and late costs a tenth
# of their insertion, so we hold that to the 35 ps of setup uncertainty (350 ps).
set tree 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    set tree 1
    break
  }
}
if {!$tree} {
  foreach corner {SS FF} {
    result clock_skew_$corner - - N/A "no clock tree in this database"
    result insertion_$corner - - N/A "no clock tree in this database"
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  set sdc [expr {$level eq "xbar_plane" && [info exists ::env(PLANE_SDC)] ? $::env(PLANE_SDC) : "constraints/${level}_func.sdc"}]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set period [expr {[sta::time_ui_sta [get_property [get_clocks clk] period]]}]
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner {SS FF} {
    set times {}
    if {[dict exists $arrivals clk]} {
      dict for {pin corners} [dict get $arrivals clk] {
        if {[dict exists $corners $corner]} {
          lappend times [expr {1e12 * [dict get $corners $corner]}]
        }
      }
    }
    if {![llength $times]} {
      result clock_skew_$corner - - FAIL "no register arrival at $corner"
      result insertion_$corner - - FAIL "no register arrival at $corner"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set off [expr {max($latest - $mean, $mean - $earliest)}]
    set skew_limit [expr {max(0.05 * $period * 1e12, 30.0)}]
    set insertion_limit 350.0
    result clock_skew_$corner [format "%.1f ps" $off] [format "<= %.1f ps" $skew_limit] [verdict {$off <= $skew_limit}] \
      [format "largest distance from the mean; %d registers from %.1f to %.1f ps" [llength $times] $earliest $latest]
    result insertion_$corner [format "%.1f ps" $mean] [format "<= %.1f ps" $insertion_limit] \
      [verdict {$mean <= $insertion_limit}] "mean register arrival, wires estimated from placement"
  }
}

# Channels between facing partitions
#
# Two partitions face each other where their outlines overlap along one axis and no third
# partition stands in the gap between them. Abutting partitions leave no channel.
if {$level eq "xbar_plane"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend partitions [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set channels 0
  foreach first $partitions {
    foreach second $partitions {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} continue
      set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$x_overlap > 0 && $y_overlap > 0} {
        result channel_$name_a-$name_b - [format "<= %.0f um" $channel_limit] FAIL "the outlines overlap"
        continue
      }
      if {$y_overlap > 0} {
        set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } elseif {$x_overlap > 0} {
        set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      } else {
        continue
      }
      lassign $gap gx0 gy0 gx1 gy1
      set blocked 0
      foreach third $partitions {
        lassign $third name_c cx0 cy0 cx1 cy1
        if {$name_c ni [list $name_a $name_b] && $cx0 < $gx1 && $gx0 < $cx1 && $cy0 < $gy1 && $gy0 < $cy1} {
          set blocked 1
        }
      }
      if {$blocked} continue
      set width [expr {$y_overlap > 0 ? $gx1 - $gx0 : $gy1 - $gy0}]
      set facing [expr {$y_overlap > 0 ? $y_overlap : $x_overlap}]
      incr channels
      result channel_$name_a-$name_b [format "%.2f um" $width] [format "<= %.0f um" $channel_limit] \
        [verdict {$width <= $channel_limit}] [format "%.1f um of facing edge" $facing]
    }
  }
  if {$channels == 0} {
    result channels - [format "<= %.0f um" $channel_limit] FAIL "no two partitions face each other"
  }
}

# Static drop per rail, from the sign-off run of each level
#
# The drops of a partition and of the top add, so each level gets its share of the 2.5%.
# A level without a run that reports its drop fails.
proc rail_drops {level} {
  global signoff_runs
  set path $signoff_runs/$level/report.json
  if {![file readable $path]} {
    return [list error "no sign-off report $path"]
  }
  set stream [open $path]
  set report [json::json2dict [read $stream]]
  close $stream
  if {![dict exists $report top] || [dict get $report top] ne $level} {
    return [list error "$path is not a run of $level"]
  }
  if {![dict exists $report checks ir items]} {
    return [list error "$path has no ir check"]
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {[regexp {^drop/(\S+)$} [dict get $item name] -> rail]} {
      if {![regexp {^([-+0-9.eE]+) %} [dict get $item text] -> value]} {
        return [list error "$path: drop/$rail gave no value ([dict get $item text])"]
      }
      dict set drops $rail $value
    }
  }
  if {![dict exists $drops VDD] || ![dict exists $drops VSS]} {
    return [list error "$path has no drop for both VDD and VSS"]
  }
  return [list ok $drops]
}

set own_limit [expr {$level eq "xbar_plane" ? $top_drop_limit : $partition_drop_limit}]
lassign [rail_drops $level] status own
foreach rail {VDD VSS} {
  if {$status ne "ok"} {
    result ir_$rail - [format "<= %.1f%%" $own_limit] FAIL $own
  } else {
    set drop [dict get $own $rail]
    result ir_$rail [format "%.3f%%" $drop] [format "<= %.1f%%" $own_limit] [verdict {$drop <= $own_limit}] \
      "$signoff_runs/$level/report.json"
  }
}
if {$level eq "xbar_plane"} {
  set runs [dict create xbar_plane [list $status $own]]
  foreach partition {xbar_tile xbar_sched} {
    dict set runs $partition [rail_drops $partition]
  }
  foreach rail {VDD VSS} {
    set missing {}
    dict for {name run} $runs {
      if {[lindex $run 0] ne "ok"} {
        lappend missing [lindex $run 1]
      }
    }
    if {[llength $missing]} {
      result ir_sum_$rail - [format "<= %.1f%%" $rail_drop_limit] FAIL [join $missing "; "]
      continue
    }
    set top [dict get [lindex [dict get $runs xbar_plane] 1] $rail]
    set tile [dict get [lindex [dict get $runs xbar_tile] 1] $rail]
    set sched [dict get [lindex [dict get $runs xbar_sched] 1] $rail]
    set sum [expr {$top + max($tile, $sched)}]
    result ir_sum_$rail [format "%.3f%%" $sum] [format "<= %.1f%%" $rail_drop_limit] [verdict {$sum <= $rail_drop_limit}] \
      [format "top %.3f%% plus the larger of tile %.3f%% and scheduler %.3f%%" $top $tile $sched]
  }
}

if {$failures} {
  puts "targets: $level FAILED, $failures of the targets above"
  exit 1
}
puts "targets: $level passed"
