# Rectangles of the placed top for its picture, one object a line: kind and box in um

set build build/xbar_plane
read_db $build/5_place.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set sketch [open $build/picture.txt w]

proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Outline
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
  set point [$vertices get $index]
  lappend points [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]
}
puts $sketch "die $points"

# Instances by kind
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind partition
  } elseif {[string match TAP* $master]} {
    continue
  } elseif {[string match decap_* $name]} {
    set kind decap
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[string match BUF* $master]} {
    set kind buffer
  } else {
    set kind cell
  }
  puts $sketch [box_line $kind [$inst getBBox]]
}

# M7 straps
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        puts $sketch [box_line strap $wire]
      }
    }
  }
}
close $sketch
