# Placement picture of a level: one pixel square a micron, coloured by the module that
# fills it and as bright as its cells are dense, RAMs in pale green

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {int(ceil([$die dx] / double($dbu)))}]
set height [expr {int(ceil([$die dy] / double($dbu)))}]
set scale 3

# Colours of the main modules; glue logic and buffers are grey
set colours {
  g_port {70 130 230}
  u_row_buffer {240 150 40}
  u_subswitch {220 60 60}
  u_merge {230 220 60}
  column0 {70 130 230}
  column1 {60 190 170}
  spare {200 80 220}
}

# Cell area by micron square and module
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set name [$inst getName]
  set module [lindex [split [regsub -all {\\?\[\d+\\?\]} $name ""] "/."] 0]
  if {[string match spare_* $name]} {
    set module spare
  } elseif {[regexp {^g_alloc\\?\[(\d)} $name -> column]} {
    set module column$column
  } elseif {![dict exists $colours $module]} {
    set module other
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  dict set area "$x $y" $module [expr {[dict exists $area "$x $y" $module] ? [dict get $area "$x $y" $module] : 0.0} \
    + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)]
}
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rams [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
  }
}

# Pixels, top row first
set pixels {}
for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
  set line [binary format c 0]
  for {set column 0} {$column < $width} {incr column} {
    set colour {12 12 12}
    foreach {x0 y0 x1 y1} $rams {
      if {$column >= $x0 && $column < $x1 && $row >= $y0 && $row < $y1} {
        set colour {190 235 160}
      }
    }
    if {[dict exists $area "$column $row"]} {
      set modules [dict get $area "$column $row"]
      set total [tcl::mathop::+ {*}[dict values $modules]]
      set main [lindex [lsort -real -decreasing -stride 2 -index 1 $modules] 0]
      set base [expr {$main eq "other" ? {160 160 160} : [dict get $colours $main]}]
      set bright [expr {min(1.0, 0.25 + $total / 0.8)}]
      set colour [lmap value $base {expr {int($value * $bright)}}]
    }
    append line [string repeat [binary format c3 $colour] $scale]
  }
  append pixels [string repeat $line $scale]
}

# PNG file
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set header [binary format IIccccc [expr {$width * $scale}] [expr {$height * $scale}] 8 2 0 0 0]
set stream [open $::env(IMAGE) wb]
puts -nonewline $stream "\x89PNG\r\n\x1a\n"
puts -nonewline $stream [chunk IHDR $header]
puts -nonewline $stream [chunk IDAT [zlib compress $pixels 9]]
puts -nonewline $stream [chunk IEND ""]
close $stream
