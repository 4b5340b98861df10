# Port declarations, idle drive and output checks of one RTL level for tb/reset_x_tb.sv
#
# tclsh scripts/reset_x_ports.tcl MODULE_FILE MODULE OUTPUT_SVH [STRAP=VALUE ...]

lassign $argv source module output
set straps {}
foreach strap [lrange $argv 3 end] {
  lassign [split $strap =] name value
  dict set straps $name $value
}

# Inputs that must be low when a port is idle, and the outputs that must never be unknown.
# Flits, slots, addresses and the flags that travel with them are data. They are driven
# unknown while idle and may be unknown at the outputs while their valid is low.
set idle_low {^(clk|rst_n)$|valid|credit|ready|^ecr|^cfg_(wr|rd)$|^scan_}
set control {valid|credit|ready|^ecr}

# ANSI header of the module
set file [open $source]
set text [read $file]
close $file
if {![regexp "module\\s+$module\\M.*?\\(\\s*\\n(.*?)\\n\\s*\\);" $text -> header]} {
  puts stderr "reset_x_ports: no port list of $module in $source"
  exit 1
}
set ports {}
foreach line [split $header \n] {
  if {![regexp {^\s*(input|output)\s+(?:logic|wire|bit)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$} $line -> direction range name]} {
    continue
  }
  set width 1
  if {$range ne ""} {
    if {![regexp {^\[(.+):(.+)\]$} $range -> left right]
        || [catch {expr {abs(($left) - ($right)) + 1}} width]} {
      puts stderr "reset_x_ports: width of $name is not a constant: $range"
      exit 1
    }
  }
  lappend ports [list $direction $name $width]
}
foreach needed {clk rst_n} {
  if {[lsearch -index 1 $ports $needed] < 0} {
    puts stderr "reset_x_ports: $module has no $needed"
    exit 1
  }
}

set out [open $output w]

# Signals and the design
foreach port $ports {
  lassign $port direction name width
  if {$name in {clk rst_n}} {
    continue
  }
  set type [expr {$direction eq "input" ? "logic" : "wire"}]
  puts $out "$type \[[expr {$width - 1}]:0\] $name;"
}
puts $out "$module dut (.*);"
puts $out ""

# Idle inputs
puts $out "task automatic drive_idle;"
foreach port $ports {
  lassign $port direction name width
  if {$direction ne "input" || $name in {clk rst_n}} {
    continue
  }
  if {[dict exists $straps $name]} {
    puts $out "  $name = [dict get $straps $name];"
  } elseif {[regexp $idle_low $name]} {
    puts $out "  $name = '0;"
  } else {
    puts $out "  $name = 'x;"
  }
}
puts $out "endtask"
puts $out ""

# Control outputs
set checked {}
set data {}
foreach port $ports {
  lassign $port direction name width
  if {$direction eq "output"} {
    if {[regexp $control $name]} {
      lappend checked $name
    } else {
      lappend data $name
    }
  }
}
puts $out "localparam int CONTROL_OUTPUTS = [llength $checked];"
puts $out "task automatic check_controls(input int cycle);"
set index 0
foreach name $checked {
  puts $out "  check_output(cycle, $index, \"$name\", \$isunknown($name), \$sformatf(\"%b\", $name));"
  incr index
}
puts $out "endtask"
close $out

proc some {names} {
  return [join [lrange $names 0 7] {, }][expr {[llength $names] > 8 ? ", ..." : ""}]
}
puts "reset_x_ports: $module: [llength $checked] control outputs checked ([some $checked])"
puts "reset_x_ports: $module: [llength $data] data outputs not checked ([some $data])"
