# A damaged tile for scripts/check_floorplan.tcl, which must refuse it

set block [ord::get_db_block]

# RAM of port 5 turned, its pins no longer facing the channel
foreach inst [$block getInsts] {
  if {[regexp {g_port\W+5\W} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}

# Port pin moved to the north edge
set die [$block getDieArea]
place_pin -pin_name {rx_flit[0]} -layer M5 -location [list 60.0 [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# Chain 2 cut after its first flop, found through the port buffer
set net [[$block findBTerm {scan_in[2]}] getNet]
set first ""
while {$first eq ""} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "A"} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
[$first findITerm QN] disconnect

# Cell off its supply
[[lindex [$block getInsts] 100] findITerm VDD] disconnect

# Constraint on a port that does not exist
proc case_constraints {} {
  set_input_delay -clock clk 100 [get_ports rx_flt*]
}
