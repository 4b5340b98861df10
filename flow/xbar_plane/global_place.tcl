# xbar_plane global placement of the top's own cells and repeaters

set previous_stage 3_pdn
source flow/xbar_plane/open.tcl

# Scan flops
#
# The reset synchronizer keeps its asynchronous flops and stays out of the chain.
swap_scan_flops [[$block findBTerm scan_en] getNet] DFFASRHQN*
global_connect

# Port buffers
buffer_ports -inputs -outputs

# Routes around the partitions
#
# Repair buffers a long net on the straight line between its pins. Where that line
# crosses a partition or the notch, legalization drops the buffers into the nearest
# channel or margin, and the nets follow them through channels that have no room for
# them. The nets that would cross are therefore given fixed waypoints in the top's own
# areas, so that every straight segment stays in the strips, corridor, band and gap that
# were sized for them. A waypoint is an inverter, two to a net, because repair takes out
# buffers that it did not place itself.
set die [$block getDieArea]
set inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_R]
foreach name {u_tile0 u_tile1 u_tile2 u_tile3 u_sched} {
  set box [[$block findInst $name] getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [dict get $boxes u_tile0] array_left column_top row_west_edge array_top
lassign [dict get $boxes u_tile2] row_east_edge array_bottom array_right
lassign [dict get $boxes u_sched] sched_left - sched_right sched_top
set notch_x [expr {[um [$die xMax]] / 2}]
set notch_y [expr {[um [$die yMax]] / 2}]
set corridor_x [expr {($array_right + $notch_x) / 2}]
set gap_x [expr {($array_right + $sched_left) / 2}]
set row_x [expr {($row_west_edge + $row_east_edge) / 2}]
set north_strip [list [expr {$array_top + 1.0}] [expr {$array_top + 20.0}]]
set south_strip [list [expr {$array_bottom - 18.0}] [expr {$array_bottom - 1.0}]]
set band [list [expr {$sched_top + 1.0}] [expr {$notch_y - 2.0}]]

# Waypoints that fall in one row are set side by side from their place eastwards, so
# that the fixed cells do not overlap
proc waypoint_place {side x y} {
  global next_free inverter
  set row [expr {int($y / 0.27)}]
  if {[dict exists $next_free $side $row]} {
    set x [expr {max($x, [dict get $next_free $side $row])}]
  }
  dict set next_free $side $row [expr {$x + [um [$inverter getWidth]] + 0.054}]
  return [list $x [expr {$row * 0.27}]]
}
set next_free {}

# Height of the index-th of count nets spread over a span
proc spread {span index count} {
  lassign $span low high
  return [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
}

# Puts the given loads of a net behind two waypoint inverters at the given places, listed
# from the driver's side. A net may not share its name with a cell, because the written
# netlist then declares both and Yosys refuses it.
set routed 0
proc route_through {net loads stops} {
  global inverter routed
  set block [ord::get_db_block]
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach location $stops {
    set name [format route_%05d $routed]
    set stop [odb::dbInst_create $block $inverter $name]
    lassign $location x y
    $stop setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $stop setPlacementStatus FIRM
    [$stop findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    [$stop findITerm Y] connect $net
    incr routed
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

# Signal pins of a partition on one edge of its placed outline, with their nets
proc edge_iterms {name edge} {
  global boxes
  set found {}
  lassign [dict get $boxes $name] left bottom right top
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lassign [$iterm getAvgXY] ok x y
    set x [um $x]
    set y [um $y]
    if {($edge eq "north" && $y > $top - 0.5) || ($edge eq "south" && $y < $bottom + 0.5) ||
        ($edge eq "west" && $x < $left + 0.5)} {
      lappend found $iterm
    }
  }
  return $found
}

# The other pins of a net: its driver and its loads, as iterms, and whether a port is on it
proc net_ends {net iterm} {
  set driver {}
  set loads {}
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[$other isInputSignal]} {
      lappend loads $other
    }
  }
  return [list $driver $loads]
}

# Puts the net of a partition pin behind the waypoints for its direction, each list from
# the driver's side: the loads of a driving pin, or the pin itself where it receives. A
# driving pin without loads is left as it is.
proc route_pin {iterm driving receiving} {
  set net [$iterm getNet]
  lassign [net_ends $net $iterm] driver loads
  if {[$iterm isOutputSignal]} {
    if {[llength $loads]} {
      route_through $net $loads $driving
    }
  } else {
    route_through $net [list $iterm] $receiving
  }
}

# Nets of the outer edges of tiles 1 and 2 that come from the north, found before any
# route changes them: all but the buses to the scheduler's west edge and the straps
set south_buses {}
foreach iterm [edge_iterms u_sched west] {
  dict set south_buses [[$iterm getNet] getName] 1
}
set from_north {}
foreach iterm [concat [edge_iterms u_tile1 south] [edge_iterms u_tile2 south]] {
  set net [$iterm getNet]
  set local [dict exists $south_buses [$net getName]]
  foreach other [$net getITerms] {
    if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
      set local 1
    }
  }
  if {!$local} {
    lappend from_north $iterm
  }
}

# Ports of tiles 2 and 3
#
# Their nets run east in the band at one height each, from its west end (the gap beside
# tile 2, the corridor beside tile 3) to above their die pin, then down to the south edge.
# The height rises with the die pin's x, so that no two nets cross.
set routes {}
foreach bterm [$block getBTerms] {
  if {![regexp {^[rt]x(\d+)_} [$bterm getName] -> port] || $port < 16} continue
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set net [[$port_buffer findITerm A] getNet]
  if {$net eq [$bterm getNet]} {
    set net [[$port_buffer findITerm Y] getNet]
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set tile_pin $iterm
    } else {
      set buffer_pin $iterm
    }
  }
  lappend routes [list [um [[$bterm getBBox] xMin]] $net $buffer_pin $tile_pin]
}
set west_end [dict create u_tile2 $gap_x u_tile3 $corridor_x]
set index 0
foreach route [lsort -real -index 0 $routes] {
  lassign $route pin_x net buffer_pin tile_pin
  set y [spread $band $index [llength $routes]]
  set tile_name [[$tile_pin getInst] getName]
  set west [waypoint_place $tile_name [dict get $west_end $tile_name] $y]
  set east [waypoint_place east $pin_x $y]
  if {[$tile_pin isOutputSignal]} {
    route_through $net [list $buffer_pin] [list $west $east]
  } else {
    route_through $net [list $tile_pin] [list $east $west]
  }
  incr index
}
puts "routes: [llength $routes] port nets of tiles 2 and 3"

# Scheduler's north edge
#
# Its buses to tiles 0 and 3 and to the configuration engine come down the corridor from
# the north strip and cross the band to above their pin on the scheduler. Each net turns
# at both ends of the corridor and again above its pin, so that the turns into the
# scheduler are spread along the band rather than crowded at the corridor's foot.
set pins [edge_iterms u_sched north]
set index 0
foreach iterm $pins {
  lassign [$iterm getAvgXY] ok pin_x
  set count [llength $pins]
  set strip [waypoint_place corridor_strip [expr {$corridor_x + 4.0}] [spread $north_strip $index $count]]
  set foot [waypoint_place corridor_foot [expr {$corridor_x - 14.0}] \
    [spread [list [expr {$notch_y - 8.0}] [expr {$notch_y + 12.0}]] $index $count]]
  set turn [waypoint_place corridor_foot [expr {$corridor_x - 14.0}] [lindex $foot 1]]
  set above [waypoint_place above_sched [um $pin_x] [spread [list [lindex $band 0] [expr {[lindex $band 0] + 6.0}]] $index $count]]
  route_pin $iterm [list $above $turn $foot $strip] [list $strip $foot $turn $above]
  incr index
}
puts "routes: [llength $pins] nets of the scheduler's north edge"

# Scheduler's west edge
#
# The buses of tiles 1 and 2 run east in the south strip and turn up into the gap.
set pins [edge_iterms u_sched west]
set index 0
foreach iterm $pins {
  set y [spread $south_strip $index [llength $pins]]
  set first [waypoint_place gap [expr {$array_right - 14.0}] $y]
  set second [waypoint_place gap [expr {$array_right - 14.0}] $y]
  route_pin $iterm [list $first $second] [list $first $second]
  incr index
}
puts "routes: [llength $pins] nets of the scheduler's west edge"

# Outer edges of tiles 1 and 2
#
# The configuration engine's register bus, the scan pins and the reset come down the row
# channel on its vertical layers, where the row buses cross horizontally, and run along
# the south strip.
set index 0
foreach iterm $from_north {
  set top [waypoint_place row_top [expr {$row_x - 2.0}] [spread $north_strip $index [llength $from_north]]]
  set bottom [waypoint_place row_bottom [expr {$row_x - 2.0}] [spread $south_strip $index [llength $from_north]]]
  route_pin $iterm [list $bottom $top] [list $top $bottom]
  incr index
}
puts "routes: [llength $from_north] nets from the north to tiles 1 and 2"
global_connect

# Channels
#
# The row and column channels are kept for hold buffers on the crossings, so global
# placement is held out of them by soft blockages. Legalization and repair may still use
# them.
set tiles [lmap name {u_tile0 u_tile1 u_tile2 u_tile3} { [$block findInst $name] getBBox }]
lassign $tiles north_west south_west south_east north_east
foreach {left bottom right top} [list \
    [$north_west xMax] [$south_west yMin] [$north_east xMin] [$north_west yMax] \
    [$south_west xMin] [$south_west yMax] [$south_east xMax] [$north_west yMin]] {
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setSoft
}

# Configuration engine
#
# The engine reads the scheduler's register data and selects it into its read register
# in one cycle, and its register bus reaches every partition. Left to global placement,
# its select logic and registers spread along the north edge, 600 um from the scheduler
# and 250 um from each other. Its cells are therefore moved after global placement into a
# 40 x 30 um fence above the north strip at the corridor, where nothing else is placed:
# about 400 um from the scheduler's register pins, 250 um from tile 0's configuration
# pins and 540 um from the farthest bus pin of tile 1. Global placement refuses the fence
# as a region (GPL-0302 counts the partitions as fixed cells inside it), so the cells keep
# their relative places from global placement and the fence binds only legalization.
set tile3_box [[$block findInst u_tile3] getBBox]
set fence_right [expr {[$die xMax] / 2 - 6000}]
set fence_bottom [expr {[$tile3_box yMax] + 26000}]
set fence [list [expr {$fence_right - 40000}] $fence_bottom $fence_right [expr {$fence_bottom + 30000}]]
set cfg_names {}
foreach inst [$block getInsts] {
  if {[string match u_cfg/* [$inst getName]]} {
    dict set cfg_names [$inst getName] 1
  }
}

# Signals stay off M7 over the partitions, which carries their supply straps
set m7 [[ord::get_db_tech] findLayer M7]
foreach name {u_tile0 u_tile1 u_tile2 u_tile3 u_sched} {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Global placement
#
# The top's cells are few and its area is large, so the target density is that of a
# normal block and the cells stay near the pins and partitions that they serve.
global_placement -density 0.6 -pad_left 1 -pad_right 1 -timing_driven

# Tie cells
#
# Each strap of the partitions and each tied input gets a tie cell of its own beside it,
# so that no tie net runs across the die.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# Configuration engine into its fence
#
# Timing-driven placement buffered the engine's own nets where its cells stood, so those
# buffers are taken out first and the nets are buffered again after the move.
set placement_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_cfg/* $name] && ![dict exists $cfg_names $name] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend placement_buffers $name
  }
}
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}
set cfg_cells {}
foreach name [dict keys $cfg_names] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend cfg_cells $inst
  }
}
set xs [lmap inst $cfg_cells {lindex [$inst getLocation] 0}]
set ys [lmap inst $cfg_cells {lindex [$inst getLocation] 1}]
set x_min [tcl::mathfunc::min {*}$xs]
set y_min [tcl::mathfunc::min {*}$ys]
lassign $fence left bottom right top
set x_scale [expr {($right - $left - 1500) / double(max(1, [tcl::mathfunc::max {*}$xs] - $x_min))}]
set y_scale [expr {($top - $bottom - 1000) / double(max(1, [tcl::mathfunc::max {*}$ys] - $y_min))}]
foreach inst $cfg_cells x $xs y $ys {
  $inst setLocation [expr {$left + round(($x - $x_min) * $x_scale)}] [expr {$bottom + round(($y - $y_min) * $y_scale)}]
}
set region [odb::dbRegion_create $block cfg_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$fence
set group [odb::dbGroup_create $region cfg_fence]
foreach inst $cfg_cells {
  $group addInst $inst
}

# The waypoints may be legalized now
foreach inst [$block getInsts] {
  if {[string match route_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Long crossings
#
# The crossings to the scheduler and the ports of tiles 2 and 3 run 400 to 600 um. At the
# platform's wire resistance a 200 um segment costs about 110 ps of wire delay and a
# 100 um one about 30, so repeaters go in at least every 100 um, and timing repair then
# resizes and moves them on the failing paths.
repair_design -max_wire_length 100
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal

estimate_parasitics -placement
report_tns
report_wns

write_db $build/4_global_place.odb
