# Clock arrival at the top's registers and inside the partitions, for the clock tree and later stages

set partitions {u_tile0 u_tile1 u_tile2 u_tile3 u_sched}

# Insertion delay of a partition's clock pin at one corner, in ps, from the clock tree path
# of its Liberty view
proc view_insertion {master corner_tag} {
  set views [expr {$master eq "xbar_tile" ? $::env(PLANE_TILE_VIEWS) : $::env(PLANE_SCHED_VIEWS)}]
  set file [open $views/${master}_${corner_tag}.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
    error "$views/${master}_${corner_tag}.lib has no clock tree path: write the views from a database with its clock tree"
  }
  return $value
}

# Mean of the early and late arrival of a rising clock at a pin, in ps, at one corner
proc pin_arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# Mean arrival at the top's own registers, in ps, at one corner
proc register_arrival {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

# Arrival at every partition's registers (its pin plus its insertion delay) against the
# top's registers, into a report and as {corner {instance ps}}
proc report_partition_clocks {report_name} {
  global build partitions
  set found {}
  set lines {}
  foreach {corner tag} {slow SS fast FF} {
    set registers [register_arrival $corner]
    lappend lines [format "%-5s top registers %6.1f ps" $tag $registers]
    foreach name $partitions {
      set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
      set pin [pin_arrival $name/clk $corner]
      set insertion [view_insertion $master $tag]
      set inside [expr {$pin + $insertion}]
      dict set found $corner $name $inside
      lappend lines [format "%-5s %-8s pin %6.1f + insertion %6.1f = %6.1f ps, %+6.1f ps from the top's registers" \
        $tag $name $pin $insertion $inside [expr {$inside - $registers}]]
    }
  }
  set file [open $build/reports/${report_name}_partition_clocks.rpt w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
  return $found
}
