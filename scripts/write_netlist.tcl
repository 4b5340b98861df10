# Gate netlist of a database, without physical-only cells

read_db $::env(DATABASE)

# A bad case damages the database here, before the netlist is written
if {[info exists ::env(SCAN_CASE)]} {
  source $::env(SCAN_CASE)
}

# Taps, fillers and decaps have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: $::env(NETLIST) from $::env(DATABASE)"
