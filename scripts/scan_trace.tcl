# Scan chains traced through the gate netlist, from each scan_in to its scan_out

set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(SCAN_WORK)

# Any error ends the run with a failure, never with a partial table
proc fail {message} {
  puts "scan_trace: ERROR $message"
  exit 1
}

# Netlists
#
# Partition netlists given after the top's are linked into it, so a chain that passes through a
# partition is traced in one flat design, as it is simulated.
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
foreach netlist $::env(SCAN_NETLISTS) {
  if {![file readable $netlist]} {
    fail "no netlist $netlist"
  }
  read_verilog $netlist
}
if {[catch {link_design $::env(SCAN_TOP)} message]} {
  fail "link_design: $message"
}
set block [ord::get_db_block]

# Cell roles
#
# A scan flop has SI and SE, and QN inverts the captured bit. Hold and repair buffers and
# inverters may sit on a link, and each inverter flips the polarity once more.
proc role {master} {
  set name [$master getName]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    if {[$master findMTerm QN] ne "NULL"} {
      return inverting_flop
    }
    return flop
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  return other
}

proc flop_output {inst} {
  set pin [expr {[role [$inst getMaster]] eq "inverting_flop" ? "QN" : "Q"}]
  return [$inst findITerm $pin]
}

# Where a net leads through buffers and inverters: SI pins and scan_out ports, with the
# number of inverters passed
proc scan_loads {net} {
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [role [$inst getMaster]]
      if {$kind in {flop inverting_flop} && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {$kind in {buffer inverter} && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next [expr {$inverted + ($kind eq "inverter")}]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out(\[\d+\])?$} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
  }
  return $found
}

# The source of a scan enable pin, back through buffers and inverters
set enable_of {}
proc enable_source {net} {
  global enable_of
  set first [$net getName]
  if {[dict exists $enable_of $first]} {
    return [dict get $enable_of $first]
  }
  set source [trace_enable $net]
  dict set enable_of $first $source
  return $source
}

proc trace_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inverted % 2 ? "inverted" : "scan_en"}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [role [$driver getMaster]] ni {buffer inverter}} {
      return [expr {$driver eq "" ? "undriven" : [[$driver getMaster] getName]}]
    }
    incr inverted [expr {[role [$driver getMaster]] eq "inverter"}]
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return "undriven"
    }
  }
  return "too deep"
}

# Scan ports and flops
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in(?:\[(\d+)\])?$} [$bterm getName] -> index]} {
    dict set inputs [expr {$index eq "" ? 0 : $index}] $bterm
  }
  if {[regexp {^scan_out(?:\[(\d+)\])?$} [$bterm getName] -> index]} {
    lappend outputs [expr {$index eq "" ? 0 : $index}]
  }
}
if {![dict size $inputs]} {
  fail "no scan_in port on $::env(SCAN_TOP)"
}
if {[llength $outputs] != [dict size $inputs]} {
  fail "[dict size $inputs] scan_in and [llength $outputs] scan_out ports"
}
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[role $master] in {flop inverting_flop}} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain [$inst getName]
  }
}

# Trace
set on_chain {}
set chains {}
foreach chain [lsort -integer [dict keys $inputs]] {
  set name [[dict get $inputs $chain] getName]
  set net [[dict get $inputs $chain] getNet]
  if {$net eq "NULL"} {
    fail "chain $chain: $name is not connected"
  }
  set length 0
  set inversions 0
  set last $name
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      fail "chain $chain breaks after $last (net [$net getName])"
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}}]
      fail "chain $chain forks after $last, into [join [lrange $names 0 3] {, }]"
    }
    lassign [lindex $loads 0] kind target inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set output [expr {[regexp {\[(\d+)\]} $target -> index] ? $index : 0}]
      break
    }
    set flop [$target getName]
    if {[dict exists $on_chain $flop]} {
      fail "chain $chain reaches $flop a second time"
    }
    dict set on_chain $flop $chain
    incr length
    if {[role [$target getMaster]] eq "inverting_flop"} {
      incr inversions
    }
    set source [enable_source [[$target findITerm SE] getNet]]
    if {$source ne "scan_en"} {
      fail "chain $chain: SE of $flop comes from $source, not scan_en"
    }
    set net [[flop_output $target] getNet]
    set last "flop $length ($flop)"
    if {$net eq "NULL"} {
      fail "chain $chain breaks after $last, whose output is unconnected"
    }
  }
  lappend chains [list $chain $output $length [expr {$inversions % 2}]]
  puts [format "scan_trace: chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops, %s" \
    $chain $chain $output $length [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
}

# Every scan flop on exactly one chain
set chained [dict size $on_chain]
if {$chained != $scan_flops} {
  set missing {}
  foreach inst [$block getInsts] {
    if {[role [$inst getMaster]] in {flop inverting_flop} && ![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain: [lrange $missing 0 4]"
}
set used_outputs [lsort -unique [lmap entry $chains {lindex $entry 1}]]
if {[llength $used_outputs] != [llength $chains]} {
  fail "two chains end on one scan_out"
}
if {[llength $plain]} {
  puts "scan_trace: [llength $plain] flops and latches without scan: [join [lrange $plain 0 4] {, }]"
}
puts "scan_trace: $scan_flops scan flops on [llength $chains] chains"

# Chain table for the testbench
set file [open $work/scan_chains.svh w]
puts $file "localparam int CHAINS = [llength $chains];"
puts $file "localparam int SCAN_IN_WIDTH = [expr {[tcl::mathfunc::max {*}[dict keys $inputs]] + 1}];"
puts $file "localparam int SCAN_OUT_WIDTH = [expr {[tcl::mathfunc::max {*}$outputs] + 1}];"
puts $file "localparam int LONGEST = [tcl::mathfunc::max {*}[lmap entry $chains {lindex $entry 2}]];"
puts $file "int chain_input \[CHAINS\];"
puts $file "int chain_output \[CHAINS\];"
puts $file "int chain_length \[CHAINS\];"
puts $file "bit chain_inverts \[CHAINS\];"
puts $file "task automatic load_chains;"
set index 0
foreach entry $chains {
  lassign $entry chain output length inverting
  puts $file "  chain_input\[$index\] = $chain;"
  puts $file "  chain_output\[$index\] = $output;"
  puts $file "  chain_length\[$index\] = $length;"
  puts $file "  chain_inverts\[$index\] = $inverting;"
  incr index
}
puts $file "endtask"
close $file

# Design under test, with scan_en, scan_mode and resets at 1 and other inputs at 0
set ports {}
foreach bterm [$block getBTerms] {
  set base [regsub {\[\d+\]$} [$bterm getName] {}]
  dict set ports $base [$bterm getIoType]
}
set connections {}
dict for {port direction} $ports {
  if {$port in {clk scan_in scan_out}} {
    lappend connections ".$port\($port\)"
  } elseif {$direction eq "INPUT"} {
    if {$port in {scan_en scan_mode} || [string match *rst_n* $port]} {
      lappend connections ".$port\('1)"
    } else {
      lappend connections ".$port\('0)"
    }
  }
}
set file [open $work/scan_dut.svh w]
puts $file "$::env(SCAN_TOP) dut ([join $connections {, }]);"
close $file
