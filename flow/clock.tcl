# Clock tree settings and the macro clock pins, for the clock tree and later stages

# Buffers of the tree: LVT, the first flavour that synthesis names
if {![info exists clock_buffers]} {
  set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
if {![info exists macro_clock_buffer]} {
  set macro_clock_buffer BUFx12f_ASAP7_75t_L
}
if {![info exists macro_clock_levels]} {
  set macro_clock_levels 2
}
if {![info exists clock_root_buffer]} {
  set clock_root_buffer BUFx12_ASAP7_75t_L
}

# Hold margin in ps at the fast corner: hold inside a partition reads a few ps worse in
# flat timing across the hierarchy than alone, and routed wires move it again
if {![info exists hold_margin]} {
  set hold_margin 8
}

# Takes every macro's clock pins off their nets and returns {instance pin net} for each
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {![string match *clk [[$iterm getMTerm] getName]]} continue
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

# Leaf nets of the tree below a root net: nets that drive a flop's clock pin, reached from
# the root through the tree's buffers. Clock gates end the walk, so gated nets are left out.
proc clock_leaf_nets {root} {
  set queue [list $root]
  set leaves {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Gives each macro clock pin a buffer of its own, fed from the net macro_clock_levels
# above the register leaf nearest to the macro
#
# A RAM clock pin loads a leaf as much as 25 register clock pins do, so a RAM joined to a
# leaf was clocked 45 to 85 ps after the flops around it, and every write pin then needed
# about 70 ps of hold delay at the fast corner. A buffer of its own two levels up clocks
# it about 15 ps ahead of the flops at SS, which helps both hold at its inputs and setup from
# its read data.
proc attach_macro_clocks {detached} {
  global macro_clock_buffer macro_clock_levels
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $macro_clock_buffer]
  set leaves_of {}
  set pins_of {}
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    dict lappend pins_of [list $inst_name $net_name] $pin
  }
  # The supply vias are cleared 2 um out from a RAM's pin edge, so a buffer of this size
  # legalized there read 1.2% of drop over the thin rails. It goes 3 um out instead.
  set buffer_reach [expr {3 * $dbu}]
  set count 0
  dict for {key pins} $pins_of {
    lassign $key inst_name net_name
    if {![dict exists $leaves_of $net_name]} {
      set leaves {}
      foreach net [clock_leaf_nets [$block findNet $net_name]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] ok x y
        lappend leaves [list $driver $x $y]
      }
      if {[llength $leaves] == 0} {
        error "clock: no register leaf below $net_name"
      }
      dict set leaves_of $net_name $leaves
    }
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] ok px py
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_of $net_name] {
      lassign $leaf driver x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set parent [[[$best getInst] findITerm A] getNet]
    for {set level 1} {$level < $macro_clock_levels} {incr level} {
      set driver [$parent getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set parent [[[$driver getInst] findITerm A] getNet]
    }
    foreach pin $pins {
      set buffer [odb::dbInst_create $block $master macro_clock_buffer_$count]
      set net [odb::dbNet_create $block macro_clock_$count]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      [$inst findITerm $pin] connect $net
      lassign [[$inst findITerm $pin] getAvgXY] ok px py
      set ram_box [$inst getBBox]
      if {$px > ([$ram_box xMin] + [$ram_box xMax]) / 2} {
        set bx [expr {int($px) + $buffer_reach}]
      } else {
        set bx [expr {int($px) - $buffer_reach - [$master getWidth]}]
      }
      $buffer setLocation $bx [expr {int($py)}]
      $buffer setPlacementStatus PLACED
      puts [format "clock: %s/%s on %s from %s, %.1f um from the leaf" $inst_name $pin [$buffer getName] \
        [$parent getName] [expr {$best_distance / double($dbu)}]]
      incr count
    }
  }
}

# Clock arrival at the registers and skew, at each corner, into the stage's report
proc report_clock_latencies {name} {
  global build
  sta::redirect_file_begin $build/reports/${name}_clock.rpt
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
  sta::redirect_file_end
}
