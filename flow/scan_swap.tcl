# Scan flop swap: every DFFHQN becomes the SDFH of its drive and Vt, with SE on scan_en

source flow/common.tcl
open_stage 4_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan flop has two pins more, so odb cannot swap the master in place. Each flop is
# rebuilt under its own name, on the nets of its old pins.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
puts "scan swap: $swapped flops"

# A flop that cannot join a chain would leave the chains short of the count
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}

connect_supplies
save_stage 5_scan_swap
