# xbar_plane floorplan: L-shaped outline, partitions, rows, taps and pins

set build build/xbar_plane
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/procs.tcl
file mkdir $build/reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLANE_TILE_VIEWS)/xbar_tile.lef
read_lef $::env(PLANE_SCHED_VIEWS)/xbar_sched.lef
read_verilog $build/1_synth.v
link_design xbar_plane

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Partition sizes from their abstracts
set tile_master [[ord::get_db] findMaster xbar_tile]
set sched_master [[ord::get_db] findMaster xbar_sched]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sched_width [um [$sched_master getWidth]]
set sched_height [um [$sched_master getHeight]]

# Pins of a partition master on one side of its R0 outline
proc edge_pins {master side} {
  set found {}
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set on_side [switch $side {
      west  { expr {[$box xMin] == 0} }
      east  { expr {[$box xMax] == $width} }
      south { expr {[$box yMin] == 0} }
      north { expr {[$box yMax] == $height} }
    }]
    if {$on_side} {
      lappend found [$mterm getName]
    }
  }
  return $found
}

# Nets that leave the given instances from one side of their master and reach anything
# other than those instances or a tie cell
proc leaving_nets {names side} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    foreach pin [edge_pins [$inst getMaster] $side] {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
        continue
      }
      set outside [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[$other getName] ni $names && ![string match TIE* [[$other getMaster] getName]]} {
          incr outside
        }
      }
      if {$outside} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict size $nets]
}

# Port nets of one tile that reach a die pin
proc port_nets {name} {
  set inst [[ord::get_db_block] findInst $name]
  set count 0
  foreach pin [edge_pins [$inst getMaster] west] {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      incr count
    }
  }
  return $count
}

# Lowest and highest port pin of the tile, in um from its R0 origin
proc port_span {master} {
  set low 1e9
  set high 0
  foreach pin [edge_pins $master west] {
    set box [[$master findMTerm $pin] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  return [list [um $low] [um $high]]
}

# Routing capacity
#
# Usable tracks per um of a strip or corridor. M2 and M3 give up most of their tracks to
# the repeaters and port buffers that sit in these areas, M7 a tenth to the supply straps.
set horizontal_tracks [expr {0.3 * 7 / 0.27 + 0.7 / 0.048 + 0.7 / 0.064}]
set vertical_tracks [expr {0.5 / 0.036 + 0.7 / 0.048 + 0.63 / 0.064}]

# Top-level areas
#
# The channels hold the hold buffers of the row-bus and column-channel crossings, and the
# row channel also brings the register bus, reset and scan nets down to the outer edges of
# tiles 1 and 2. The strips carry each tile's scheduler, configuration, clock, reset and
# scan pins from its outer horizontal edge. The band carries the ports of tiles 2 and 3
# east, and above the scheduler also the north strip's buses, which come down the corridor
# and spread along the scheduler's north edge. The west margin holds the port buffers of
# ports 0 to 15.
set channel 8.64
set west_margin 10.80
set sched_gap 11.88

set north_nets [leaving_nets {u_tile0 u_tile3} north]
set south_nets [leaving_nets {u_tile1 u_tile2} north]
set north_strip [snap_up [expr {$north_nets / $horizontal_tracks}] 1.08]
set south_strip [snap_up [expr {$south_nets / $horizontal_tracks}] 1.08]
set tile2_ports [port_nets u_tile2]
set tile3_ports [port_nets u_tile3]
set band_nets [expr {$tile2_ports + $tile3_ports + $north_nets}]
set band [snap_up [expr {$band_nets / $horizontal_tracks}] 0.27]

# Outline
#
# The notch is exactly the northeast quarter of the bounding box, so its corner sits at
# half the width and half the height, both kept on the row and site grid. The scheduler is
# taller than half the array, so the southeast quarter sets the height: the scheduler on
# the south edge and the band above it. The core keeps one margin inside every edge of
# the die, the notch's included, so that the rails on its outer rows stay inside.
set core_margin 1.08
set array_height [expr {2 * $tile_height + $channel}]
set west_height [expr {2 * $core_margin + $north_strip + $south_strip + $array_height}]
set half_height [snap_up [expr {2 * $core_margin + $sched_height + $band}] 0.27]
set height [expr {max(2 * $half_height, [snap_up $west_height 0.54])}]
set half_height [expr {$height / 2}]

# The array stands as high as puts tile 2's top port pin level with the band's top, so
# that tile 2's ports run straight east into the band and only its lowest rise beside the
# scheduler. Higher would lengthen the crossings from tiles 0 and 3 down the corridor.
lassign [port_span $tile_master] port_low port_high
set band_top [expr {$half_height - $core_margin}]
set south_row [expr {$band_top - ($tile_height - $port_low)}]
set south_row [expr {floor(max($south_row, $core_margin + $south_strip) / 0.27) * 0.27}]
set north_row [expr {$south_row + $tile_height + $channel}]
if {$north_row + $tile_height + $north_strip + $core_margin > $height} {
  error "the array does not fit below the north edge"
}
set tile2_port_low [expr {$south_row + $tile_height - $port_high}]
set gap_nets [expr {round($tile2_ports * max(0.0, ($core_margin + $sched_height - $tile2_port_low) / ($port_high - $port_low)))}]

# The corridor carries tile 3's ports and the north strip's buses down beside the notch
set corridor_nets [expr {$tile3_ports + $north_nets}]
set corridor [snap_up [expr {$corridor_nets / $vertical_tracks}] 1.08]

# The width is set by the array and its corridor, or by the south edge, which must hold the
# scheduler and, east of it, the pins of ports 16 to 31 with 6 um to spare on either side
set south_pitch 0.096
set south_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^[rt]x(\d+)_} [$bterm getName] -> port] && $port >= 16} {
    incr south_count
  }
}
set sched_east_planned [expr {[snap_up [expr {$west_margin + 2 * $tile_width + $channel + $sched_gap}] 0.054] + $sched_width}]
set south_need [expr {$sched_east_planned + 2 * 6.0 + $south_count * $south_pitch + 2.0}]
set half_width [snap_up [expr {max($west_margin + 2 * $tile_width + $channel + $corridor + $core_margin, $south_need / 2)}] 0.108]
set width [expr {2 * $half_width}]
set outline [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
set core [list $core_margin $core_margin [expr {$width - $core_margin}] $core_margin \
  [expr {$width - $core_margin}] [expr {$half_height - $core_margin}] \
  [expr {$half_width - $core_margin}] [expr {$half_height - $core_margin}] \
  [expr {$half_width - $core_margin}] [expr {$height - $core_margin}] \
  $core_margin [expr {$height - $core_margin}]]

initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $platform/openRoad/make_tracks.tcl

# Partitions
#
# A partition goes on its place, then moves by less than one track period so that its
# pins land on the top's tracks. A copy mirrored about the x axis can put its pins on
# track only while each edge keeps to one layer per direction, because the M4 and M6
# grids have no common mirror line. Pins left off track are counted and reported.
proc track_grid {layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list $origin $step]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc place_partition {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

  # Pin offsets from the track grid, per layer
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    lassign [track_grid $layer] origin step
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set offset [expr {($origin - $center) % $step}]
    dict lappend offsets [$layer getName] $offset
  }

  # Shift that puts the most pins on track, found per direction over one common period
  set shift {}
  foreach direction {HORIZONTAL VERTICAL} {
    set layers {}
    set period 1
    dict for {layer_name values} $offsets {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if {[$layer getDirection] eq $direction} {
        set step [lindex [track_grid $layer] 1]
        lappend layers $step $values
        set period [expr {$period * $step / [gcd $period $step]}]
      }
    }
    set best {0 -1}
    for {set move 0} {$move < $period} {incr move} {
      set hits 0
      foreach {step values} $layers {
        foreach value $values {
          if {($value - $move) % $step == 0} {
            incr hits
          }
        }
      }
      if {$hits > [lindex $best 1]} {
        set best [list $move $hits]
      }
    }
    dict set shift $direction [lindex $best 0]
  }
  set dx [dict get $shift VERTICAL]
  set dy [dict get $shift HORIZONTAL]
  $inst setLocation [expr {round($x * $dbu) + $dx}] [expr {round($y * $dbu) + $dy}]
  $inst setPlacementStatus FIRM

  set off_track {}
  dict for {layer_name values} $offsets {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set moved [expr {[$layer getDirection] eq "HORIZONTAL" ? $dy : $dx}]
    lassign [track_grid $layer] origin step
    set count 0
    foreach value $values {
      if {($value - $moved) % $step} {
        incr count
      }
    }
    if {$count} {
      lappend off_track "$count on $layer_name"
    }
  }
  set box [$inst getBBox]
  return [format "%-8s %-4s at (%.3f, %.3f), pins off the top's tracks: %s" $name $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[llength $off_track] ? [join $off_track ", "] : "none"}]]
}

# Tile pins face their partners across the channels: tile 0 keeps R0, tile 1 is mirrored
# about the row channel, tile 3 about the column channel, tile 2 about both. The
# scheduler stands on the south edge east of tile 2, across the gap.
set east_column [expr {$west_margin + $tile_width + $channel}]
set sched_x [snap_up [expr {$east_column + $tile_width + $sched_gap}] 0.054]
set placements {}
foreach {name x y orientation} [list \
    u_tile0 $west_margin $north_row R0 \
    u_tile1 $west_margin $south_row MX \
    u_tile2 $east_column $south_row R180 \
    u_tile3 $east_column $north_row MY \
    u_sched $sched_x $core_margin R0] {
  lappend placements [place_partition $name $x $y $orientation]
}

set band_left [expr {$half_height - 2 * $core_margin - $sched_height}]

# Rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# Port pins
#
# Each die pin takes the layer of the tile pin on its net. On the west edge it sits at the
# tile pin's height, so ports 0 to 15 run straight into tiles 0 and 1. Ports 16 to 31 leave
# tiles 2 and 3 eastwards and turn south east of the scheduler. They keep their order
# around the turn, so the lowest tile pin gets the westmost die pin.
proc partition_pin {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "port [$bterm getName] reaches no partition"
}

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
}

set west {}
set south {}
foreach bterm [$block getBTerms] {
  if {![regexp {^[rt]x(\d+)_} [$bterm getName] -> port]} {
    continue
  }
  set iterm [partition_pin $bterm]
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$port < 16} {
    lappend west [list [$bterm getName] [pin_layer $iterm] [um $y]]
  } else {
    lappend south [list [$bterm getName] $y]
  }
}

foreach pin $west {
  lassign $pin name layer y
  set thickness [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list 0.1 $y] -pin_size [list 0.2 $thickness] \
    -force_to_die_boundary -placed_status
}

set south [lsort -real -index 1 $south]
set sched_east [expr {$sched_x + $sched_width}]
set span [expr {[llength $south] * $south_pitch}]
set start [snap_up [expr {($sched_east + $width - $span) / 2}] 0.048]
if {$start < $sched_east + 6.0 || $start + $span > $width - 2.0} {
  error "ports 16 to 31 do not fit on the south edge east of the scheduler"
}
set x $start
foreach pin $south {
  place_pin -pin_name [lindex $pin 0] -layer M5 -location [list $x 0.1] -pin_size {0.024 0.2} \
    -force_to_die_boundary -placed_status
  set x [expr {$x + $south_pitch}]
}

# Clock, reset and scan pins
#
# They share the north edge above the row channel, clock and reset in the middle.
set north {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend north "scan_in\[$chain\]"
}
lappend north scan_en scan_mode clk rst_n
for {set chain 0} {$chain < 23} {incr chain} {
  lappend north "scan_out\[$chain\]"
}
set north_pitch 0.48
set x [snap_up [expr {$east_column - $channel / 2 - [llength $north] * $north_pitch / 2}] 0.048]
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$height - 0.1}]] -pin_size {0.024 0.2} \
    -force_to_die_boundary -placed_status
  set x [expr {$x + $north_pitch}]
}

check_pins_placed

# Figures
set report [open $build/reports/2_floorplan.rpt w]
puts $report [format "outline          %.3f x %.3f um, notch from (%.3f, %.3f)" $width $height $half_width $half_height]
puts $report [format "die area         %.0f um2 (bounding box %.0f um2)" \
  [expr {0.75 * $width * $height}] [expr {$width * $height}]]
puts $report [format "tile             %.3f x %.3f um, ports from %.2f to %.2f um" $tile_width $tile_height $port_low $port_high]
puts $report [format "scheduler        %.3f x %.3f um" $sched_width $sched_height]
puts $report [format "channels         %.2f um, scheduler gap %.2f um, west margin %.2f um" $channel $sched_gap $west_margin]
puts $report [format "north strip      %.2f um for %d nets" $north_strip $north_nets]
puts $report [format "south strip      %.2f um for %d nets, array from %.2f um" $south_strip $south_nets $south_row]
puts $report [format "corridor         %.2f um for %d nets" $corridor $corridor_nets]
puts $report [format "band             %.2f um for %d nets (%d port nets of tiles 2 and 3, %d of the north strip), %.2f um left" \
  $band $band_nets [expr {$tile2_ports + $tile3_ports}] $north_nets $band_left]
puts $report [format "gap              %d port nets of tile 2 rise beside the scheduler" $gap_nets]
puts $report [format "south port pins  %.3f to %.3f um" $start [expr {$start + $span}]]
puts $report [join $placements "\n"]
close $report
puts [read [open $build/reports/2_floorplan.rpt]]

if {$band_left < $band - 0.01} {
  error [format "band %.1f um below the notch, %.1f um needed" $band_left $band]
}
if {$gap_nets > $sched_gap * $vertical_tracks} {
  error [format "%d port nets rise in the %.2f um gap" $gap_nets $sched_gap]
}

write_db $build/2_floorplan.odb
