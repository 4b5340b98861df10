# xbar_plane placement of the top's own cells, spare clusters and decap

set build build/xbar_plane
set platform $::env(FLOW_HOME)/platforms/asap7
set abstracts $::env(PLANE_ABSTRACTS)

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*] {
      read_liberty $lib
    }
  }
}

# The planned abstracts have no timing view, so placement is timed only with real ones
set timed [expr {[file exists $abstracts/xbar_tile.lib] && [file exists $abstracts/xbar_sched.lib]}]
if {$timed} {
  read_liberty $abstracts/xbar_tile.lib
  read_liberty $abstracts/xbar_sched.lib
}

read_db $build/3_pdn.odb
read_sdc $::env(PLANE_SDC)
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}]

set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Port buffers
buffer_ports -inputs -outputs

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

# Global placement
#
# The top's cells are few and its area is large, so the target density is that of a
# normal block and the cells stay near the pins and partitions that they serve.
set placement_args {-density 0.6 -pad_left 1 -pad_right 1}
if {$timed} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# Long crossings
#
# Tile 0 to the scheduler is about 450 um. Repeaters go in where slew, load or length
# call for them.
repair_design -max_wire_length 200

# Spare clusters
#
# A cluster holds one of each gate below, a scan flop on the clock and scan enable and a
# pair of tie cells, all inputs tied low. The library has no 2:1 mux, so the AO22 and a
# spare inverter stand in for one.
set spare_gates {
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  inverter INVx1_ASAP7_75t_R
  second_inverter INVx1_ASAP7_75t_R
  aoi AOI22x1_ASAP7_75t_R
  ao AO22x1_ASAP7_75t_R
}
# Net behind a port's input buffer, or the port's own net if it has none
proc buffered_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
          return [$other getNet]
        }
      }
    }
  }
  return $net
}

set clock_net [buffered_net clk]
set scan_enable_net [buffered_net scan_en]

proc make_cell {name master_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_cluster {index x y} {
  global spare_gates clock_net scan_enable_net
  set block [ord::get_db_block]
  set prefix [format spare_%03d $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [make_cell ${prefix}_tie_low TIELOx1_ASAP7_75t_R $x $y]
  [$tie findITerm L] connect $low
  make_cell ${prefix}_tie_high TIEHIx1_ASAP7_75t_R [expr {$x + 0.5}] $y
  set offset 1.0
  foreach {role master_name} $spare_gates {
    set inst [make_cell ${prefix}_$role $master_name [expr {$x + $offset}] $y]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    set offset [expr {$offset + 0.8}]
  }
  set flop [make_cell ${prefix}_flop SDFHx1_ASAP7_75t_R $x [expr {$y + 0.27}]]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable_net
  [$flop findITerm D] connect $low
  [$flop findITerm SI] connect $low
}

# Sample points every 3 um along every 11th row, which is all of the top's own area
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] / 270) % 11} {
    continue
  }
  for {set x [expr {[$box xMin] + 1500}]} {$x < [$box xMax] - 1500} {incr x 3000} {
    lappend samples [list [um $x] [um [$box yMin]]]
  }
}

# Clusters on a 40 um grid, each at the sample nearest its square's centre, then more
# wherever a sample is still further than the reach from every cluster. The reach keeps
# 5 um in hand for legalization and the cluster's own width.
set pitch 40.0
set reach 25.0
set die [$block getDieArea]
set clusters {}
for {set gx 0} {$gx * $pitch < [um [$die xMax]]} {incr gx} {
  for {set gy 0} {$gy * $pitch < [um [$die yMax]]} {incr gy} {
    set cx [expr {($gx + 0.5) * $pitch}]
    set cy [expr {($gy + 0.5) * $pitch}]
    set best {}
    set best_distance $pitch
    foreach sample $samples {
      lassign $sample sx sy
      if {abs($sx - $cx) > $pitch / 2 || abs($sy - $cy) > $pitch / 2} {
        continue
      }
      set distance [expr {hypot($sx - $cx, $sy - $cy)}]
      if {$distance < $best_distance} {
        set best $sample
        set best_distance $distance
      }
    }
    if {[llength $best]} {
      lappend clusters $best
    }
  }
}

proc nearest_cluster {x y} {
  global clusters
  set nearest 1e9
  foreach cluster $clusters {
    set distance [expr {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

set grid_clusters [llength $clusters]
foreach sample $samples {
  if {[nearest_cluster {*}$sample] > $reach} {
    lappend clusters $sample
  }
}

set index 0
foreach cluster $clusters {
  make_cluster $index {*}$cluster
  incr index
}

# Decap
#
# The southeast quarter east of the scheduler carries only the port nets of tiles 2 and 3
# on M3 and above. Every third row there gets a DECAPx10 every 6 um, kept 10 um clear of
# the scheduler, the south pins and the notch.
set sched_box [[$block findInst u_sched] getBBox]
set decap_box [list [expr {[um [$sched_box xMax]] + 10}] 10.0 [expr {[um [$die xMax]] - 2}] \
  [expr {[um [$die yMax]] / 2 - 10}]]
set decaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [$box yMin]]
  if {$y < [lindex $decap_box 1] || $y > [lindex $decap_box 3] || ([$box yMin] / 270) % 3} {
    continue
  }
  for {set x [lindex $decap_box 0]} {$x < [lindex $decap_box 2]} {set x [expr {$x + 6.0}]} {
    if {$x >= [um [$box xMin]] && $x + 1.2 <= [um [$box xMax]]} {
      make_cell [format decap_%05d $decaps] DECAPx10_ASAP7_75t_R $x $y
      incr decaps
    }
  }
}

global_connect
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(nand|nor|inverter|second_inverter|aoi|ao)$} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Spare reach on the legal placement
set spare_area 0.0
set cluster_points {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_tie_low [$inst getName]]} {
      set box [$inst getBBox]
      lappend cluster_points [list [um [$box xMin]] [um [$box yMin]]]
    }
  }
}
set clusters $cluster_points
set cell_area 0.0
set cells 0
set furthest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[string match TAP_* $name] || [string match PHY_* $name] || [string match decap_* $name]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set box [$inst getBBox]
  set distance [nearest_cluster [um [$box xMin]] [um [$box yMin]]]
  if {$distance > $furthest} {
    set furthest $distance
  }
}

set report [open $build/reports/4_place.rpt w]
puts $report [format "top cells          %d, %.1f um2 without taps and decap" $cells $cell_area]
puts $report [format "spare clusters     %d (%d on the grid), %.1f um2, %.1f%% of the top's cell area" \
  [llength $clusters] $grid_clusters $spare_area [expr {100 * $spare_area / $cell_area}]]
puts $report [format "furthest cell      %.1f um from a spare cluster" $furthest]
puts $report [format "decap              %d DECAPx10 in (%.1f, %.1f) to (%.1f, %.1f)" $decaps {*}$decap_box]
puts $report [format "timing views       %s" [expr {$timed ? "partitions' Liberty" : "none for the partitions"}]]
close $report
puts [read [open $build/reports/4_place.rpt]]
report_design_area

if {$furthest > 30.0} {
  error [format "a cell is %.1f um from the nearest spare cluster" $furthest]
}

write_db $build/4_place.odb
