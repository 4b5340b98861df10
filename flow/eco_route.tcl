# Detailed route of an ECO round, with up to three rounds of antenna repair
#
# The route's violations and antennas are reported under the name of the round's stage.
proc route_and_repair_antennas {stage} {
  global build
  set route_args [list -output_drc $build/reports/${stage}_drc.rpt -verbose 1]
  route_with_pin_access $route_args
  set round 0
  while {[check_antennas -report_file $build/reports/${stage}_antennas.rpt] > 0 && $round < 3} {
    repair_antennas -iterations 3 -ratio_margin 10
    route_with_pin_access $route_args
    incr round
  }
}

# A partial route keeps the wires of the nets that it does not route, and they can cover
# every access point of a pin whose net it routes again: the router then stops with
# DRT-1231 (in the far-load test, on the scan enable of a flop 60 um from the nearest new
# cell, whose 57-pin net was routed again because another of its flops stood beside one).
# Each such pin's neighbours are then routed again too: every signal net with a global
# route guide over the pin on M1 to M3, the layers by which a pin on M1 is reached.
proc route_with_pin_access {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error "eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      set freed [free_pin_access [$iterm getBBox]]
      puts "eco: attempt $attempt, pin $pin had no access point, $freed nets over it routed again"
    }
  }
  error "eco: pins still without access point after [expr {$attempt - 1}] attempts"
}

# Destroys the wires of every routed signal net with a guide over the box on M1 to M3, and
# returns their number
proc free_pin_access {box} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2 M3}} {
        continue
      }
      set g [$guide getBox]
      if {[$g xMax] < [$box xMin] || [$g xMin] > [$box xMax] \
          || [$g yMax] < [$box yMin] || [$g yMin] > [$box yMax]} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr count
      break
    }
  }
  return $count
}

# Adds to the dict of nets to route again, by name, every signal net of a cell within reach
# um of one of the boxes, and returns the dict. A new cell's neighbours are routed again with
# it, so that their kept wires do not hide the access points of its pins.
proc add_neighbour_nets {reroute boxes reach} {
  set block [ord::get_db_block]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  foreach box $boxes {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set reroute [$net getName] $net
        }
      }
    }
  }
  return $reroute
}

# Number of signal nets of more than one pin that have no wires
proc unrouted_signal_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Violations in a detailed route's report, counted by their type lines
proc route_violation_count {report} {
  set file [open $report]
  set text [read $file]
  close $file
  return [llength [regexp -all -inline -line {^violation type:} $text]]
}

# Routed signal nets named as a source of a violation in a detailed route's report, whose
# names are written as the database holds them. A report that cannot be read, or a violation
# whose sources name no net of the block, stops the stage.
proc route_violation_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set found [dict create]
  set violations 0
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    incr violations
    set named 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: $report names net $name, which the block does not have"
      }
      incr named
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        dict set found $name $net
      }
    }
    if {$named == 0} {
      error "eco: a violation in $report names no net: $sources"
    }
  }
  if {$violations != [route_violation_count $report]} {
    error "eco: $report has [route_violation_count $report] violations but $violations source lines"
  }
  return [dict values $found]
}
