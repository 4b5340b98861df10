# Clock arrival at the registers on port paths against the mean arrival of all registers
#
# Port budgets count from the mean arrival of the registers (the SDC's at_mean_arrival), so
# a register on a port path clocked far from that mean takes the difference out of the
# budget of its port. This report gives, at each corner, how many such registers lie more
# than the given limit in ps from the mean, early and late, and the furthest of them.

# Clock pins of the registers that launch paths to output ports or capture paths from input
# ports, clocks and the scan enable aside
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]] || $name in {reset_n scan_en}} continue
    lappend inputs $port
  }
  set registers {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    dict set registers [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set registers [get_full_name $cell] 1
  }
  return [lsort [dict keys $registers]]
}

# Prints the count of port registers over the limit at each corner, and returns
# {corner {early late worst_pin worst_ps}}
proc report_port_register_arrivals {limit_ps} {
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $pins] == 0} {
    error "port_skew: no propagated arrival at the registers"
  }
  set result {}
  set registers [port_register_clock_pins]
  foreach corner [dict keys $means] {
    set mean [expr {[dict get $means $corner] * 1e12}]
    set early 0
    set late 0
    set worst 0.0
    set worst_pin ""
    set counted 0
    foreach pin [dict keys $pins] {
      set inst [get_full_name [$pin instance]]
      if {[lsearch -exact -sorted $registers $inst] < 0} continue
      incr counted
      set offset [expr {[dict get $pins $pin $corner] * 1e12 - $mean}]
      if {$offset > $limit_ps} { incr late }
      if {$offset < -$limit_ps} { incr early }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "port_skew: %s mean %.1f ps, %d port registers, %d early and %d late by over %.1f ps, furthest %s at %+.1f ps" \
      $corner $mean $counted $early $late $limit_ps $worst_pin $worst]
    dict set result $corner [list $early $late $worst_pin $worst]
  }
  return $result
}

# The limit of a port register's distance from the mean: 5% of the clock's period or 30 ps,
# whichever is larger, as sign-off's clock check holds it on this kit, in ps
proc port_skew_limit {} {
  set period [get_property [get_clocks clk] period]
  return [expr {max(0.05 * $period, 30.0)}]
}
