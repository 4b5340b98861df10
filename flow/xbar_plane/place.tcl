# xbar_plane spare clusters, decap and legalization

set previous_stage 4_global_place
source flow/xbar_plane/open.tcl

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

set clock_name [[buffered_net clk] getName]
set scan_enable_name [[buffered_net scan_en] getName]

proc make_cell {name master_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_cluster {index x y} {
  global spare_gates clock_name scan_enable_name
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
  [$flop findITerm CLK] connect [$block findNet $clock_name]
  [$flop findITerm SE] connect [$block findNet $scan_enable_name]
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

# Clusters on a 26 um grid, each at the sample nearest its square's centre, then more
# wherever a sample is still further than the reach from every cluster. Distances are
# taken along x plus y, as a reroute runs, and the reach keeps 6 um in hand for
# legalization and the cluster's own width.
set pitch 26.0
set reach 24.0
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
    set distance [expr {abs([lindex $cluster 0] - $x) + abs([lindex $cluster 1] - $y)}]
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

# Scan chain 22
#
# The top's own flops and the spare flops form one chain from scan_in[22] on the north
# edge. Each next flop is the nearest one, along x plus y, whose straight link crosses no
# partition and not the notch, because repair buffers a link on that line. The chain
# starts behind the buffer of scan_in[22], which had no load before, and ends on the net
# that held scan_out[22] low in the RTL.
set chain 22
set obstacles {}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3 u_sched} {
  set box [[$block findInst $name] getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend obstacles [list [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}] [$die xMax] [$die yMax]]

proc link_crosses {x1 y1 x2 y2} {
  global obstacles
  set steps [expr {max(1, int((abs($x2 - $x1) + abs($y2 - $y1)) / 4000))}]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$x1 + ($x2 - $x1) * $step / double($steps)}]
    set y [expr {$y1 + ($y2 - $y1) * $step / double($steps)}]
    foreach box $obstacles {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        return 1
      }
    }
  }
  return 0
}

set left_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend left_flops [list $inst $x $y]
  }
}
lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] ok x y
set flops {}
while {[llength $left_flops]} {
  set ranked [lsort -integer -index 0 [lmap flop $left_flops {
    list [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}] {*}$flop
  }]]
  set pick 0
  foreach candidate [lrange $ranked 0 40] {
    if {![link_crosses $x $y [lindex $candidate 2] [lindex $candidate 3]]} break
    incr pick
  }
  if {$pick >= [llength $ranked] || $pick > 40} {
    set pick 0
  }
  lassign [lindex $ranked $pick] distance inst x y
  lappend flops $inst
  set left_flops [lsearch -all -inline -not -exact -index 0 $left_flops $inst]
}

set input [$block findBTerm "scan_in\[$chain\]"]
if {[$input getNet] eq "NULL"} {
  $input connect [odb::dbNet_create $block "scan_in_$chain"]
}
set port_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$input getNet] getName] \
  -buffer_name scan_in_${chain}_port_buffer]
set net [[[$block findInst [get_full_name $port_buffer]] findITerm Y] getNet]
set net [link_scan_flops $net $flops]

# The last QN takes over the port buffer's input. The buffers and the tie cell that held
# the port low are then left without a load and are removed.
set port [$block findBTerm "scan_out\[$chain\]"]
set sink {}
foreach iterm [[$port getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set sink [[$iterm getInst] findITerm A]
  }
}
if {$sink eq ""} {
  error "scan_out\[$chain\] has no port buffer"
}
set tied [$sink getNet]
$sink disconnect
$sink connect $net
while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
  set driver [[lindex [$tied getITerms] 0] getInst]
  set next "NULL"
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set next [[$driver findITerm A] getNet]
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $tied
  set tied $next
}
puts "scan chain $chain: [llength $flops] flops"

global_connect
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(nand|nor|inverter|second_inverter|aoi|ao)$} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Legalization
#
# Spares and decap push repeaters aside by up to 60 um, and the chain's nets are new, so
# repeaters and timing repair run once more on the legal placement.
leave_notch
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 100
repair_timing -setup -repair_tns 100 -skip_buffer_removal
leave_notch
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

set report [open $build/reports/5_place.rpt w]
puts $report [format "top cells          %d, %.1f um2 without taps and decap" $cells $cell_area]
puts $report [format "spare clusters     %d (%d on the grid), %.1f um2, %.1f%% of the top's cell area" \
  [llength $clusters] $grid_clusters $spare_area [expr {100 * $spare_area / $cell_area}]]
puts $report [format "furthest cell      %.1f um from a spare cluster, by x plus y" $furthest]
puts $report [format "decap              %d DECAPx10 in (%.1f, %.1f) to (%.1f, %.1f)" $decaps {*}$decap_box]
puts $report [format "timing views       %s, %s" $::env(PLANE_TILE_VIEWS) $::env(PLANE_SCHED_VIEWS)]
close $report
puts [read [open $build/reports/5_place.rpt]]
report_design_area

# Setup at SS through the partitions' views
estimate_parasitics -placement
sta::redirect_file_begin $build/reports/5_place_timing.rpt
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1
sta::redirect_file_end
report_tns
report_wns

if {$furthest > 30.0} {
  error [format "a cell is %.1f um from the nearest spare cluster" $furthest]
}

write_db $build/5_place.odb
