# Spare clusters on a grid over the core, after global placement

source flow/common.tcl
open_stage 6_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# One set of spare gates
#
# ASAP7 has no 2:1 mux cell, so the set holds an AO22 that makes one with the set's
# inverter.
set gates {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
set flop SDFHx1_ASAP7_75t_L
set tie TIELOx1_ASAP7_75t_R

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set set_area 0.0
foreach name $gates {
  set master [$db findMaster $name]
  set set_area [expr {$set_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Cluster grid
#
# At a pitch of at most 30 um every point of the core lies within 30 um of a cluster
# centre, measured along x and y together.
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns [expr {int(ceil($core_width / $spare_pitch))}]
set rows [expr {int(ceil($core_height / $spare_pitch))}]
set clusters [expr {$columns * $rows}]
set flop_area [expr {[[$db findMaster $flop] getWidth] * [[$db findMaster $flop] getHeight] / double($dbu * $dbu)}]
set tie_area [expr {[[$db findMaster $tie] getWidth] * [[$db findMaster $tie] getHeight] / double($dbu * $dbu)}]
set wanted [expr {$spare_share * $cell_area / $clusters - $flop_area - $tie_area}]
set sets [expr {max(1, int(ceil($wanted / $set_area)))}]
puts [format "spares: %d x %d clusters of %d gate sets, a flop and a tie cell, for %.0f um2 of cells" \
  $columns $rows $sets $cell_area]

# Centres that fall on a RAM or its keep-out move to the nearest side of it
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - 3.0}]
    set x1 [expr {[$box xMax] / double($dbu) + 3.0}]
    set y0 [expr {[$box yMin] / double($dbu) - 3.0}]
    set y1 [expr {[$box yMax] / double($dbu) + 3.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return [list $x $y]
}

set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $core_width / $columns}]
    set y [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $core_height / $rows}]
    lassign [clear_of_macros $x $y] x y
    set prefix "spare_${column}_${row}"

    # Tie cell that holds every spare input low
    set tie_inst [odb::dbInst_create $block [$db findMaster $tie] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie_inst findITerm L] connect $low
    set members [list $tie_inst]

    for {set copy 0} {$copy < $sets} {incr copy} {
      foreach name $gates {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master ${prefix}_[regsub {_ASAP7.*} $name {}]_$copy]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            $iterm connect $low
          }
        }
        lappend members $inst
      }
    }

    # Spare flop, on the clock and in a chain once the chains are stitched
    set inst [odb::dbInst_create $block [$db findMaster $flop] ${prefix}_flop]
    [$inst findITerm D] connect $low
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $scan_enable
    lappend members $inst

    # Rows of about 8 um from the centre up; detailed placement makes them legal
    set left [expr {int(($x - 4.0) * $dbu)}]
    set right [expr {$left + 8 * $dbu}]
    set position $left
    set bottom [expr {int($y * $dbu)}]
    foreach inst $members {
      set width [[$inst getMaster] getWidth]
      if {$position + $width > $right} {
        set position $left
        set bottom [expr {$bottom + [[$inst getMaster] getHeight]}]
      }
      $inst setLocation $position $bottom
      $inst setPlacementStatus PLACED
      set position [expr {$position + $width}]
      incr count
    }
  }
}
puts "spares: $count cells"

# Supplies go on before dont_touch, which global_connect respects. The flops stay free
# for the clock tree builder.
connect_supplies
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_flop $name]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
save_stage 7_spares
