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

# Split clock leaves
#
# A leaf net whose flops are spread round a crowded area can come back from the route far
# longer than its tree was built for (input 6's row-buffer leaves in tile-route-12, 72 ps at
# the slow corner and 65.8 ps at TT against the 60 ps limit). Its sinks over the limit are
# grouped by distance, and each group moves to a copy of the leaf's buffer, placed at the
# group's centre and fed from the same parent net, so that their insertion delay keeps the
# same number of stages.
proc split_clock_leaves {slew_limit reach} {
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
    dict lappend slow [[$iterm getNet] getName] [list $slew $iterm]
  }

  set touched {}
  set count 0
  dict for {net_name sinks} $slow {
    set leaf [$block findNet $net_name]
    set driver NULL
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "split_clock_leaves: $net_name has no driving cell"
    }
    set buffer [$driver getInst]
    set input NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set parent [$input getNet]

    # Groups, each seeded by its slowest sink
    set groups {}
    foreach entry [lsort -real -decreasing -index 0 $sinks] {
      set sink [lindex $entry 1]
      lassign [$sink getAvgXY] found sink_x sink_y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] seed_x seed_y members
        if {abs($sink_x - $seed_x) + abs($sink_y - $seed_y) <= $reach} {
          lset groups $index 2 [linsert $members end [list $sink $sink_x $sink_y]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $sink_x $sink_y [list [list $sink $sink_x $sink_y]]]
      }
    }

    foreach group $groups {
      set members [lindex $group 2]
      set x 0
      set y 0
      foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set x [expr {round($x / double([llength $members]))}]
      set y [expr {round($y / double([llength $members]))}]

      set copy [odb::dbInst_create $block [$buffer getMaster] clock_split_$count]
      set copy_net [odb::dbNet_create $block clock_split_net_$count]
      $copy_net setSigType CLOCK
      [$copy findITerm [[$input getMTerm] getName]] connect $parent
      [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
      foreach member $members {
        set sink [lindex $member 0]
        $sink disconnect
        $sink connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      puts [format "split_clock_leaves: %d sinks of %s on %s at %.2f %.2f" [llength $members] \
        $net_name [$copy getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      lappend touched [$copy_net getName]
      incr count
    }
    lappend touched $net_name [$parent getName]
  }
  puts "split_clock_leaves: $count buffers added"
  return [lsort -unique $touched]
}
