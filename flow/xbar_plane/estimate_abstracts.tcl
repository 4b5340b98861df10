# Planned abstract and budget timing model of xbar_sched, used by the top until the scheduler is placed

set output [lindex $argv 0]
file mkdir $output

# Outline of the placed scheduler
#
# The scheduler's floorplan makes its core square at 50% utilization. Its netlist of
# 109,571 cells gave a core of 162.00 um and 14,163 um2 of cells when placed.
set margin 1.08
set width [expr {162.00 + 2 * $margin}]
set height $width
set cell_area 14163.0

proc bits {name width {first 0}} {
  set names {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Buses of one tile, in the order of the scheduler's floorplan: port by port, then row
# input by row input
proc tile_pins {tile} {
  set pins {}
  for {set port 0} {$port < 8} {incr port} {
    foreach name [list "desc_valid$tile\[$port\]" "desc_col$tile\[$port\]" "desc_vc$tile\[$port\]" \
        "desc_head$tile\[$port\]" "desc_tail$tile\[$port\]" {*}[bits desc_out$tile 4 [expr {4 * $port}]] \
        {*}[bits desc_slot$tile 2 [expr {2 * $port}]]] {
      lappend pins [list $name INPUT]
    }
    foreach column {0 1} {
      set index [expr {2 * $port + $column}]
      foreach name [list "rbc_valid$tile\[$index\]" {*}[bits rbc_slot$tile 2 [expr {2 * $index}]]] {
        lappend pins [list $name OUTPUT]
      }
    }
    foreach name [bits ecr$tile 2 [expr {2 * $port}]] {
      lappend pins [list $name INPUT]
    }
  }
  for {set input 0} {$input < 16} {incr input} {
    foreach name [list "gnt_valid$tile\[$input\]" {*}[bits gnt_slot$tile 2 [expr {2 * $input}]] \
        {*}[bits gnt_out$tile 4 [expr {4 * $input}]] "gnt_drop$tile\[$input\]"] {
      lappend pins [list $name OUTPUT]
    }
  }
  return $pins
}

# Pins
#
# Tiles 0 and 3, then the register bus, clock, reset and scan on the north edge (M5),
# tiles 1 and 2 on the west edge from the south end (M4). Each edge's pins are spread over
# its core from 1 um in, on the tracks of the layer (0.048 from 0.012), as the scheduler's
# floorplan places them.
set north_pins [concat [tile_pins 0] [tile_pins 3]]
foreach name [list cfg_wr cfg_rd {*}[bits cfg_addr 8] {*}[bits cfg_wdata 32]] {
  lappend north_pins [list $name INPUT]
}
foreach name [list cfg_rvalid {*}[bits cfg_rdata 32]] {
  lappend north_pins [list $name OUTPUT]
}
foreach name [list clk rst_n scan_en {*}[bits scan_in 2]] {
  lappend north_pins [list $name INPUT]
}
foreach name [bits scan_out 2] {
  lappend north_pins [list $name OUTPUT]
}
set west_pins [concat [tile_pins 1] [tile_pins 2]]

proc edge_pitch {length count} {
  return [expr {max(0.096, floor(($length - 2.0) / $count / 0.048) * 0.048)}]
}

proc on_track {value} {
  return [expr {0.012 + ceil(($value - 0.012) / 0.048 - 1e-6) * 0.048}]
}

set pins {}
set pitch [edge_pitch [expr {$width - 2 * $margin}] [llength $north_pins]]
set x [on_track [expr {$margin + 1.0}]]
foreach pin $north_pins {
  lappend pins [list {*}$pin M5 $x $height]
  set x [expr {$x + $pitch}]
}
set pitch [edge_pitch [expr {$height - 2 * $margin}] [llength $west_pins]]
set y [on_track [expr {$margin + 1.0}]]
foreach pin $west_pins {
  lappend pins [list {*}$pin M4 0 $y]
  set y [expr {$y + $pitch}]
}

# Abstract
set lef [open $output/xbar_sched.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO xbar_sched\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN xbar_sched 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
set length 0.2
set half 0.012
foreach pin $pins {
  lassign $pin name direction layer x y
  if {$x == 0} {
    set box [list 0 [expr {$y - $half}] $length [expr {$y + $half}]]
  } else {
    set box [list [expr {$x - $half}] [expr {$height - $length}] [expr {$x + $half}] $height]
  }
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
  puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$box]
  puts $lef "    END\n  END $name"
}

# M6 supply straps across the core, a VDD and VSS pair every 5.4 um as in the partitions' grid
set straps {VDD {} VSS {}}
for {set y [expr {$margin + 0.513}]} {$y + 0.672 < $height - $margin} {set y [expr {$y + 5.4}]} {
  dict lappend straps VDD [list $margin $y [expr {$width - $margin}] [expr {$y + 0.288}]]
  dict lappend straps VSS [list $margin [expr {$y + 0.384}] [expr {$width - $margin}] [expr {$y + 0.672}]]
}
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  foreach box [dict get $straps $net] {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$box]
  }
  puts $lef "    END\n  END $net"
}

# The whole outline is blocked on M1 to M6, as the abstract of a placed partition is
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef "  END\nEND xbar_sched\n\nEND LIBRARY"
close $lef

# Budget timing model
#
# Each port is timed at its budget: an input has a setup time of what the scheduler keeps
# of the cycle (1176 - 35 - input delay), an output a clock-to-output of 1176 - 35 -
# output delay. Hold times are zero and the clock-to-output serves early and late alike,
# so hold through the scheduler means nothing in this model. At TT and FF the times are
# scaled by 0.70 and 0.50, the placed tile's own ratio of its arcs at those corners to SS.
# Times in ps.
set budgets {
  desc 750 ecr 750 cfg_wr 750 cfg_rd 750 cfg_addr 750 cfg_wdata 750 rst_n 750 scan_in 750
  rbc 900 gnt 850 cfg_rvalid 850 cfg_rdata 850 scan_out 850
}

proc budget {name scale} {
  global budgets
  dict for {prefix delay} $budgets {
    if {[string match $prefix* $name]} {
      return [expr {round((1176 - 35 - $delay) * $scale)}]
    }
  }
  error "no budget for $name"
}

proc arc {lib type value} {
  puts $lib "      timing () {\n        related_pin : \"clk\";\n        timing_type : $type;"
  if {$type eq "rising_edge"} {
    foreach table {cell_rise cell_fall} {
      puts $lib "        $table (scalar) { values (\"$value\"); }"
    }
    foreach table {rise_transition fall_transition} {
      puts $lib "        $table (scalar) { values (\"20\"); }"
    }
  } else {
    foreach table {rise_constraint fall_constraint} {
      puts $lib "        $table (scalar) { values (\"$value\"); }"
    }
  }
  puts $lib "      }"
}

proc pin_group {lib name direction scale} {
  puts $lib "    pin (\"$name\") {\n      direction : [string tolower $direction];"
  if {$name eq "clk"} {
    puts $lib "      clock : true;\n      capacitance : 2.0;"
  } elseif {$direction eq "INPUT"} {
    puts $lib "      capacitance : 1.0;"
    if {$name ne "scan_en"} {
      arc $lib setup_rising [budget $name $scale]
      arc $lib hold_rising 0
    }
  } else {
    puts $lib "      max_capacitance : 60.0;"
    arc $lib rising_edge [budget $name $scale]
  }
  puts $lib "    }"
}

# Single pins and buses, each bus with its width
set single {}
set grouped {}
set widths {}
foreach pin $pins {
  lassign $pin name direction
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend grouped $bus [list $name $direction]
    if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
      dict set widths $bus [expr {$bit + 1}]
    }
  } else {
    lappend single [list $name $direction]
  }
}

foreach {corner scale temperature voltage} {SS 1.00 100.0 0.63 TT 0.70 25.0 0.70 FF 0.50 0.0 0.77} {
  set lib [open $output/xbar_sched_$corner.lib w]
  puts $lib "library (xbar_sched_estimate_$corner) {"
  puts $lib "  delay_model : table_lookup;"
  puts $lib "  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";"
  puts $lib "  capacitive_load_unit (1,fF);\n  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1pW\";"
  puts $lib "  nom_process : 1.0;\n  nom_temperature : $temperature;\n  nom_voltage : $voltage;"
  foreach threshold {input_threshold_pct output_threshold_pct} {
    puts $lib "  ${threshold}_rise : 50;\n  ${threshold}_fall : 50;"
  }
  puts $lib "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;"
  puts $lib "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;"
  dict for {bus count} $widths {
    puts $lib "  type (${bus}_type) {\n    base_type : array;\n    data_type : bit;"
    puts $lib "    bit_width : $count;\n    bit_from : [expr {$count - 1}];\n    bit_to : 0;\n  }"
  }

  puts $lib "  cell (xbar_sched) {\n    area : $cell_area;\n    is_macro_cell : true;"
  foreach pin $single {
    pin_group $lib {*}$pin $scale
  }
  dict for {bus members} $grouped {
    set direction [lindex $members 0 1]
    puts $lib "    bus (\"$bus\") {\n      bus_type : ${bus}_type;\n      direction : [string tolower $direction];"
    foreach member $members {
      pin_group $lib {*}$member $scale
    }
    puts $lib "    }"
  }
  puts $lib "  }\n}"
  close $lib
}
