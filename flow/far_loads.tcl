# Repeaters at the far loads of nets over the slew limit
#
# The ECO's route sends a few subswitch nets round the crowded module, and their far loads
# then see slews over the limit on the extracted wires. repair_design judges a net that it
# has changed on wires estimated from placement, which are far shorter than the detour, so it
# passed those nets. Each net with a failing load instead gets one buffer at the centre of its
# failing loads, which takes them off the long wire and leaves the driver one load there.

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc add_far_load_repeaters {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set failing {}
  set sta_nets {}
  foreach name [slew_violators] {
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set sta_nets [$net getName] [get_nets -of_objects $pin]
    if {[$iterm isOutputSignal]} {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
        dict set failing [$net getName] [get_full_name $load] $load
      }
    } else {
      dict set failing [$net getName] $name $pin
    }
  }

  set touched {}
  set count 0
  dict for {net_name loads} $failing {
    set x 0
    set y 0
    set pins [dict values $loads]
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set x [expr {$x / double([llength $pins]) / $dbu}]
    set y [expr {$y / double([llength $pins]) / $dbu}]
    insert_buffer -buffer_cell $buffer_cell -net [dict get $sta_nets $net_name] -load_pins $pins \
      -location [list $x $y] -buffer_name far_load_$count -net_name far_load_net_$count
    dict set touched $net_name 1
    puts "far_loads: [llength $pins] loads of $net_name behind far_load_$count at [format {%.2f %.2f} $x $y]"
    incr count
  }
  puts "far_loads: $count repeaters added"
  return [dict keys $touched]
}

# Repeaters at slow clock sinks
#
# A leaf net whose flops are spread widely can come back from the route far longer than its
# tree was built for (input 6's row-buffer leaves in tile-route-12, 72 ps at the slow corner
# and 65.8 ps at TT against the 60 ps limit). Its sinks over the limit are grouped by distance,
# and each group goes behind a clock buffer at its centre, fed from the same leaf net. Only the
# leaf is routed again: a copy of the leaf's buffer on its parent net was tried first, and the
# parent's new route delayed the input's other leaves by up to 45 ps, which broke hold at FF.
proc buffer_slow_clock_sinks {slew_limit reach buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $dbu}]
  set slow {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow [[$iterm getNet] getName] [list $slew $pin]
  }

  set touched {}
  set count 0
  dict for {net_name sinks} $slow {
    set leaf [get_nets -of_objects [lindex $sinks 0 1]]

    # Groups, each seeded by its slowest sink
    set groups {}
    foreach entry [lsort -real -decreasing -index 0 $sinks] {
      set pin [lindex $entry 1]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found sink_x sink_y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] seed_x seed_y members
        if {abs($sink_x - $seed_x) + abs($sink_y - $seed_y) <= $reach} {
          lset groups $index 2 [linsert $members end [list $pin $sink_x $sink_y]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $sink_x $sink_y [list [list $pin $sink_x $sink_y]]]
      }
    }

    foreach group $groups {
      set members [lindex $group 2]
      set pins {}
      set x 0
      set y 0
      foreach member $members {
        lappend pins [lindex $member 0]
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set x [expr {$x / double([llength $members]) / $dbu}]
      set y [expr {$y / double([llength $members]) / $dbu}]
      insert_buffer -buffer_cell $buffer_cell -net $leaf -load_pins $pins -location [list $x $y] \
        -buffer_name clock_sink_buffer_$count -net_name clock_sink_net_$count
      # The tool may add a number to the names that it is given
      set sink_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      $sink_net setSigType CLOCK
      set buffer ""
      foreach iterm [$sink_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [[$iterm getInst] getName]
        }
      }
      puts [format "clock_sinks: %d sinks of %s behind %s at %.2f %.2f" \
        [llength $pins] $net_name $buffer $x $y]
      lappend touched [$sink_net getName]
      incr count
    }
    lappend touched $net_name
  }
  puts "clock_sinks: $count buffers added"
  return $touched
}
