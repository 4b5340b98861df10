# Fill, supplies and the final database, DEF and netlist of the routed partition

set multi_corner 1
set ::clock_tree_built 1
source flow/common.tcl
source flow/clock.tcl
open_stage 12_detail_route
set_propagated_clock [all_clocks]

# Fillers and decaps
fill_rows
connect_supplies

# Checks on the routed database
check_antennas -report_file $build/reports/13_antennas.rpt
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "finish: $unrouted nets without wires"

save_final_stage 13_final
