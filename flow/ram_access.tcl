# Supply vias kept out of the RAM access lanes
#
# The core grid drops M2 to M5 via stacks, with M3 and M4 pads, onto every rail under each
# M5 strap, one every 0.27 um. In the RAM access channel a strap pair stands 1.3 um from the
# pins of the second RAM column, where the router must reach each pin on M4. The stacks
# within 2 um of a RAM's pin edge are removed with their pads, and the rails there stay fed
# from the next strap pair, 5.4 um away. This alone did not end DRT-0255 on those pins; the
# RAM columns' offset from the M5 tracks in the floorplan did, with the lanes cleared.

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
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          if {[[$via getTopLayer] getRoutingLevel] > [$m5 getRoutingLevel]} continue
        } elseif {[[$sbox getTechLayer] getName] ni {M3 M4}} {
          continue
        }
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
  puts "ram_access: $removed supply vias and pads removed from [llength $lanes] RAM access lanes"
  return $removed
}
