# Holds a placed partition to its floorplan and scan targets, and to the conditions of CI

set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl

set problems {}
proc problem {text} {
  global problems
  lappend problems $text
  puts "FAIL $text"
}

# Targets of each level
#
# Utilization starts at the specification's figure and may grow by repair up to the
# ceiling. A port takes the first side whose pattern matches its name without the bit.
set targets {
  xbar_tile {
    start 0.46
    ceiling 0.65
    chains 5
    macro fakeregfile_32x46
    macros 8
    sides {
      west {rx_valid* rx_flit* rx_credit* tx_valid* tx_flit* tx_credit*}
      east {rb_out_* rb_in_*}
      south {cc_out_* cc_in_*}
      north {*}
    }
  }
  xbar_sched {
    start 0.50
    ceiling 0.65
    chains 2
    macro {}
    macros 0
    sides {
      west {desc_*1 desc_*2 rbc_*1 rbc_*2 gnt_*1 gnt_*2 ecr1 ecr2}
      north {*}
    }
  }
}
set target [dict get $targets $level]

# Libraries and database
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/9_detail_place.odb"}]
read_db $database

# A bad case damages the database here, ahead of every check, and may add constraints
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# Constraints, with every object query that matches nothing recorded
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
    if {![llength $found]} {
      problem "SDC: QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc constraints/${level}_func.sdc
if {[info commands case_constraints] ne ""} {
  case_constraints
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Utilization
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%%" [expr {100 * $utilization}]]
if {$utilization < [dict get $target start] - 0.01 || $utilization > [dict get $target ceiling]} {
  problem [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * [dict get $target start]}] [expr {100 * [dict get $target ceiling]}]]
}

# Macros: count, place, orientation and keep-out
#
# A RAM's pins must face the access channel: mirrored in the column at the port edge,
# upright in the other. Its keep-out is a hard blockage 1 um wide all round, with no
# cell inside.
if {[llength $macros] != [dict get $target macros]} {
  problem "[llength $macros] macros, expected [dict get $target macros]"
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [[$blockage getBBox] xMin] [[$blockage getBBox] yMin] [[$blockage getBBox] xMax] [[$blockage getBBox] yMax]
  }
}
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne [dict get $target macro]} {
    problem "$name is a [[$inst getMaster] getName]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    problem "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    problem "$name is off the manufacturing grid"
  }
  set near_edge [expr {[$box xMin] - [$core xMin] < 1000}]
  set wanted [expr {$near_edge ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    problem "$name is [$inst getOrient], its pins must face the channel ($wanted)"
  }
  set kept 0
  foreach {x0 y0 x1 y1} $blockages {
    if {$x0 <= [$box xMin] - $dbu + 5 && $y0 <= [$box yMin] - $dbu + 5 && $x1 >= [$box xMax] + $dbu - 5 && $y1 >= [$box yMax] + $dbu - 5} {
      set kept 1
    }
  }
  if {!$kept} {
    problem "$name has no 1 um keep-out"
  }
  foreach other $macros {
    set that [$other getBBox]
    if {$other ne $inst && [$that xMin] < [$box xMax] && [$box xMin] < [$that xMax] && [$that yMin] < [$box yMax] && [$box yMin] < [$that yMax]} {
      problem "$name overlaps [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach ram $macros {
    set keep [$ram getBBox]
    if {[$keep xMin] - $dbu < [$box xMax] && [$box xMin] < [$keep xMax] + $dbu && [$keep yMin] - $dbu < [$box yMax] && [$box yMin] < [$keep yMax] + $dbu} {
      problem "[$inst getName] lies in the keep-out of [$ram getName]"
    }
  }
}

# Pin sides
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bus [regsub {\[\d+\]$} $name ""]
  set side ""
  dict for {edge patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $bus]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    problem "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set found [expr {
    [$box xMin] == [$die xMin] ? "west" :
    [$box xMax] == [$die xMax] ? "east" :
    [$box yMin] == [$die yMin] ? "south" :
    [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$found ne $side} {
    problem "$name is on the $found edge, expected $side"
  }
}

# Routing layers: signal pins and supply wires stay on M1 to M6, supply pins on M6
set allowed {M1 M2 M3 M4 M5 M6}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} {
        problem "[$bterm getName] has a pin on $layer"
      }
      if {[$bterm getSigType] in {POWER GROUND} && $layer ne "M6"} {
        problem "[$bterm getName] has a supply pin on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} {
        problem "[$net getName] has a wire on $layer"
        break
      }
    }
  }
}

# Supplies: every cell on VDD and VSS, and the grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      problem "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    problem "$supply grid: $message"
  }
}

# Scan chains
#
# Each scan_in[k] must lead through SI and QN to scan_out[k], and every scan flop must
# sit on exactly one chain. Repair may have put buffers or inverters on a link, so each
# link is followed through them. Chains are balanced within 10%.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    problem "chain $chain has no ports"
    continue
  }
  set net [$input getNet]
  set length 0
  while 1 {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1} {
      problem "chain $chain breaks or forks after $length flops ([llength $loads] loads)"
      break
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $load] || [dict get $flops [$load getName]] > 0} {
      problem "chain $chain runs into $load"
      break
    }
    dict incr flops [$load getName]
    incr length
    set net [[$load findITerm QN] getNet]
  }
  lappend lengths $length
  puts "chain $chain: $length flops"
}
set missing 0
dict for {name count} $flops {
  if {$count != 1} {
    incr missing
  }
}
if {$missing} {
  problem "$missing scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] * 1.1 < [tcl::mathfunc::max {*}$lengths]} {
  problem "chains are unbalanced: $lengths"
}

# Spares and Vt
#
# Spare cells make up at least 2% of the cell area, no cell lies more than 30 um from
# the centre of a spare cluster, and at most 32% of the cells are SLVT.
set cell_area 0.0
set spare_area 0.0
set cells 0
set slvt 0
set clusters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> column row]} {
    set spare_area [expr {$spare_area + $area}]
    lassign [$inst getLocation] x y
    dict lappend clusters "$column $row" [um $x] [um $y]
  }
}
set centres {}
dict for {cluster places} $clusters {
  set xs [lmap {x y} $places {set x}]
  set ys [lmap {x y} $places {set y}]
  lappend centres [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
}
set share [expr {$spare_area / $cell_area}]
puts [format "spares %.2f%% of %.0f um2 in %d clusters" [expr {100 * $share}] $cell_area [dict size $clusters]]
if {$share < 0.02} {
  problem [format "spares are %.2f%% of the cell area, under 2%%" [expr {100 * $share}]]
}
set furthest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set nearest 1e9
  foreach {cx cy} $centres {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $furthest} {
    set furthest $nearest
    set far_cell [$inst getName]
  }
}
puts [format "furthest cell from a spare cluster %.1f um (%s)" $furthest $far_cell]
if {$furthest > 30.0} {
  problem [format "%s is %.1f um from the nearest spare cluster" $far_cell $furthest]
}
set slvt_share [expr {double($slvt) / $cells}]
puts [format "SLVT %.1f%% of %d cells" [expr {100 * $slvt_share}] $cells]
if {$slvt_share > 0.32} {
  problem [format "SLVT is %.1f%% of the cells, over 32%%" [expr {100 * $slvt_share}]]
}

# Every endpoint is timed
close [file tempfile setup_log]
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set stream [open $setup_log]
set text [read $stream]
close $stream
file delete $setup_log
if {[regexp -line {^.*(unconstrained endpoint|unclocked|no clock).*$} $text line]} {
  problem "STA: $line"
}

if {[llength $problems]} {
  puts "check_floorplan: $level FAILED, [llength $problems] problems"
  exit 1
}
puts "check_floorplan: $level passed"
