# Planned abstracts of xbar_tile and xbar_sched, used by the top until the partitions are placed

set output [lindex $argv 0]
file mkdir $output

# Planned sizes
set tile_side 103.68
set sched_side 75.6
set margin 1.08

proc bits {name width {first 0}} {
  set names {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Routing tracks, as the platform lays them out from the origin
set track_offset {M4 0.012 M5 0.012 M6 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064}

# First track of a layer at or above a coordinate
proc on_track {layer value} {
  global track_offset track_pitch
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  return [expr {$offset + ceil(($value - $offset) / $pitch - 1e-6) * $pitch}]
}

# Every other track of M4 and of M6 from start, merged in order, as many as count
proc side_slots {start count} {
  set slots {}
  set m4 [on_track M4 $start]
  set m6 [on_track M6 $start]
  while {[llength $slots] < $count} {
    if {$m4 <= $m6} {
      lappend slots [list M4 $m4]
      set m4 [expr {$m4 + 0.096}]
    } else {
      lappend slots [list M6 $m6]
      set m6 [expr {$m6 + 0.128}]
    }
  }
  return $slots
}

# One LEF macro: pins is a list of {name direction layer x y} on the outline
proc write_macro {file name width height pins supplies} {
  set layer_width {M3 0.018 M4 0.024 M5 0.024 M6 0.032}
  set length 0.2
  set lef [open $file w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $name 0 0 ;"
  puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
  foreach pin $pins {
    lassign $pin pin_name direction layer x y
    set half [expr {[dict get $layer_width $layer] / 2.0}]
    if {$x == 0 || $x == $width} {
      set x0 [expr {$x == 0 ? 0 : $width - $length}]
      set box [list $x0 [expr {$y - $half}] [expr {$x0 + $length}] [expr {$y + $half}]]
    } else {
      set y0 [expr {$y == 0 ? 0 : $height - $length}]
      set box [list [expr {$x - $half}] $y0 [expr {$x + $half}] [expr {$y0 + $length}]]
    }
    puts $lef "  PIN $pin_name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$box]
    puts $lef "    END\n  END $pin_name"
  }
  foreach {net use boxes} $supplies {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    foreach box $boxes {
      puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$box]
    }
    puts $lef "    END\n  END $net"
  }
  puts $lef "  OBS"
  foreach layer {M1 M2 M3} {
    puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
  }
  # Edge pins stay reachable, so M4 to M6 stop short of the outline
  set inset 0.3
  foreach layer {M4 M5 M6} {
    puts $lef [format "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;" $layer \
      $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]
  }
  puts $lef "  END\nEND $name\n\nEND LIBRARY"
  close $lef
}

# M6 supply straps across the core, VDD and VSS alternating
proc supply_straps {width height margin} {
  set vdd {}
  set vss {}
  set half 0.144
  set index 0
  for {set y [expr {$margin + 2.0}]} {$y < $height - $margin - 1.0} {set y [expr {$y + 5.4}]} {
    set box [list $margin [expr {$y - $half}] [expr {$width - $margin}] [expr {$y + $half}]]
    if {$index % 2} {
      lappend vss $box
    } else {
      lappend vdd $box
    }
    incr index
  }
  return [list VDD POWER $vdd VSS GROUND $vss]
}

# Tile, drawn in R0
#
# Pins follow the tile floorplan. Ports are on the west edge from the south end, port 7
# first, on M4 and M6 up to the RAM stack and on M6 alone beside it. The row bus is on the
# east edge and the column channel on the south edge, out and in bits alternating.
# Everything else is on the north edge east of the RAMs.
set side [expr {$tile_side - 2 * $margin}]
set stack_bottom [expr {floor(($margin + $side - 4 * 16.8 - 3 * 0.54) / 0.27) * 0.27}]
set pins {}

set port_pins {}
for {set port 7} {$port >= 0} {incr port -1} {
  foreach name [bits tx_credit 2 [expr {2 * $port}]] { lappend port_pins [list $name INPUT] }
  foreach name [bits tx_flit 46 [expr {46 * $port}]] { lappend port_pins [list $name OUTPUT] }
  lappend port_pins [list "tx_valid\[$port\]" OUTPUT]
  foreach name [bits rx_credit 2 [expr {2 * $port}]] { lappend port_pins [list $name OUTPUT] }
  foreach name [bits rx_flit 46 [expr {46 * $port}]] { lappend port_pins [list $name INPUT] }
  lappend port_pins [list "rx_valid\[$port\]" INPUT]
}
set slots [side_slots [expr {$margin + 0.5}] [llength $port_pins]]
set y [on_track M6 [expr {$margin + 0.5}]]
set index 0
foreach pin $port_pins {
  lassign [lindex $slots $index] layer slot
  if {$slot < $stack_bottom - 1.5} {
    lappend pins [list {*}$pin $layer 0 $slot]
    set y [on_track M6 [expr {$slot + 0.064}]]
  } else {
    lappend pins [list {*}$pin M6 0 $y]
    set y [expr {$y + 0.128}]
  }
  incr index
}

set row_bus_pins {}
for {set lane 7} {$lane >= 0} {incr lane -1} {
  lappend row_bus_pins [list "rb_out_valid\[$lane\]" OUTPUT] [list "rb_in_valid\[$lane\]" INPUT]
  foreach out [bits rb_out_slot 2 [expr {2 * $lane}]] in [bits rb_in_slot 2 [expr {2 * $lane}]] {
    lappend row_bus_pins [list $out OUTPUT] [list $in INPUT]
  }
  foreach out [bits rb_out_flit 46 [expr {46 * $lane}]] in [bits rb_in_flit 46 [expr {46 * $lane}]] {
    lappend row_bus_pins [list $out OUTPUT] [list $in INPUT]
  }
}
set y [on_track M4 [expr {$margin + ($side - 0.096 * [llength $row_bus_pins]) / 2}]]
foreach pin $row_bus_pins {
  lappend pins [list {*}$pin M4 $tile_side $y]
  set y [expr {$y + 0.096}]
}

set column_pins {}
for {set lane 7} {$lane >= 0} {incr lane -1} {
  lappend column_pins [list "cc_out_valid\[$lane\]" OUTPUT] [list "cc_in_valid\[$lane\]" INPUT]
  foreach out [bits cc_out_flit 46 [expr {46 * $lane}]] in [bits cc_in_flit 46 [expr {46 * $lane}]] {
    lappend column_pins [list $out OUTPUT] [list $in INPUT]
  }
}
set x [on_track M5 [expr {$margin + 2.0}]]
foreach pin $column_pins {
  lappend pins [list {*}$pin M5 $x 0]
  set x [expr {$x + 0.096}]
}

set north_pins {}
foreach name [list cfg_wr cfg_rd {*}[bits cfg_addr 8] {*}[bits cfg_wdata 32]] {
  lappend north_pins [list $name INPUT]
}
lappend north_pins [list cfgp_valid OUTPUT]
foreach name [bits cfgp_flit 46] { lappend north_pins [list $name OUTPUT] }
lappend north_pins [list cfgp_ready INPUT] [list cfgr_valid INPUT]
foreach name [bits cfgr_flit 46] { lappend north_pins [list $name INPUT] }
lappend north_pins [list cfgr_ready OUTPUT]
foreach name [list {*}[bits scan_in 4] scan_en rst_n clk {*}[bits tile_id 2] cfg_divert] {
  lappend north_pins [list $name INPUT]
}
foreach name [bits scan_out 4] { lappend north_pins [list $name OUTPUT] }
for {set port 0} {$port < 8} {incr port} {
  foreach name [list "desc_valid\[$port\]" "desc_col\[$port\]" "desc_vc\[$port\]" "desc_head\[$port\]" \
      "desc_tail\[$port\]" {*}[bits desc_out 4 [expr {4 * $port}]] {*}[bits desc_slot 2 [expr {2 * $port}]]] {
    lappend north_pins [list $name OUTPUT]
  }
  foreach column {0 1} {
    set index [expr {2 * $port + $column}]
    foreach name [list "rbc_valid\[$index\]" {*}[bits rbc_slot 2 [expr {2 * $index}]]] {
      lappend north_pins [list $name INPUT]
    }
  }
  foreach name [bits ecr 2 [expr {2 * $port}]] { lappend north_pins [list $name OUTPUT] }
}
for {set input 0} {$input < 16} {incr input} {
  foreach name [list "gnt_valid\[$input\]" {*}[bits gnt_slot 2 [expr {2 * $input}]] \
      {*}[bits gnt_out 4 [expr {4 * $input}]] "gnt_drop\[$input\]"] {
    lappend north_pins [list $name INPUT]
  }
}
set start [expr {$margin + 2 * 6.08 + 12.0 + 2.0}]
set pitch [expr {floor(($margin + $side - 1.0 - $start) / [llength $north_pins] / 0.048) * 0.048}]
set x [on_track M5 $start]
foreach pin $north_pins {
  lappend pins [list {*}$pin M5 $x $tile_side]
  set x [expr {$x + $pitch}]
}

write_macro $output/xbar_tile.lef xbar_tile $tile_side $tile_side $pins \
  [supply_straps $tile_side $tile_side $margin]

# Scheduler, drawn in R0
#
# It sits east of tile 2 with its south edge on the die edge. The buses of tiles 1 and 2
# arrive along the south strip and enter the west edge from its south end; those of tiles 0
# and 3 come down the corridor and enter the north edge from its west end, followed by the
# register bus, clock, reset and scan.
proc sched_group {tile} {
  set group {}
  foreach {name width direction} {desc_valid 8 INPUT desc_col 8 INPUT desc_vc 8 INPUT desc_head 8 INPUT
      desc_tail 8 INPUT desc_out 32 INPUT desc_slot 16 INPUT ecr 16 INPUT rbc_valid 16 OUTPUT
      rbc_slot 32 OUTPUT gnt_valid 16 OUTPUT gnt_slot 32 OUTPUT gnt_out 64 OUTPUT gnt_drop 16 OUTPUT} {
    foreach bit [bits $name$tile $width] {
      lappend group [list $bit $direction]
    }
  }
  return $group
}

set pins {}
set group [concat [sched_group 1] [sched_group 2]]
foreach pin $group slot [side_slots 1.0 [llength $group]] {
  lappend pins [list {*}$pin {*}[lrange $slot 0 0] 0 [lindex $slot 1]]
}

set north_pins [concat [sched_group 0] [sched_group 3]]
foreach name [list cfg_wr cfg_rd {*}[bits cfg_addr 8] {*}[bits cfg_wdata 32] clk rst_n scan_en {*}[bits scan_in 2]] {
  lappend north_pins [list $name INPUT]
}
foreach name [list cfg_rvalid {*}[bits cfg_rdata 32] {*}[bits scan_out 2]] {
  lappend north_pins [list $name OUTPUT]
}
set x [on_track M5 1.0]
foreach pin $north_pins {
  lappend pins [list {*}$pin M5 $x $sched_side]
  set x [expr {$x + 0.096}]
}

write_macro $output/xbar_sched.lef xbar_sched $sched_side $sched_side $pins \
  [supply_straps $sched_side $sched_side $margin]
