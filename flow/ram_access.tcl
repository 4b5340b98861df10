# Supply vias kept out of the RAM access lanes
#
# The core grid drops M2 to M5 via stacks onto every rail under each M5 strap. In the RAM
# access channel a strap pair stood 1.3 um from the west-facing pins of the second RAM
# column, and the M3 and M4 pads of its stacks, one every 0.27 um, left the router no way
# onto those pins (DRT-0255 on every RAM of that column). The stacks within 2 um of a RAM's
# pin edge are removed. The rails there stay fed from the next strap pair, 5.4 um away.

proc clear_ram_access_lanes {{lane 2.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($lane * $dbu)}]
  set m5 [[ord::get_db_tech] findLayer M5]
  set lanes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set facing_east [expr {[$inst getOrient] in {MY R180}}]
    if {$facing_east} {
      set edge [$box xMax]
      lappend lanes [list $edge [expr {$edge + $reach}] [expr {[$box yMin] - $dbu}] [expr {[$box yMax] + $dbu}]]
    } else {
      set edge [$box xMin]
      lappend lanes [list [expr {$edge - $reach}] $edge [expr {[$box yMin] - $dbu}] [expr {[$box yMax] + $dbu}]]
    }
  }
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getTopLayer] getRoutingLevel] > [$m5 getRoutingLevel]} continue
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        foreach area $lanes {
          lassign $area x0 x1 y0 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            odb::dbSBox_destroy $sbox
            incr removed
            break
          }
        }
      }
    }
  }
  puts "ram_access: $removed supply vias removed from [llength $lanes] RAM access lanes"
  return $removed
}
