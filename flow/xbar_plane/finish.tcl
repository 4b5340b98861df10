# xbar_plane fill, the final database, DEF and netlist

set previous_stage 8_detail_route
source flow/xbar_plane/open.tcl

# Fillers and decaps in every gap of the top's rows
fill_rows
global_connect

# Checks on the routed database
check_antennas -report_file $build/reports/9_antennas.rpt
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "finish: $unrouted nets without wires"

write_db $build/9_final.odb
write_def $build/9_final.def
set physical_only {}
foreach vt {L R SL} {
  foreach cell {TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend physical_only ${cell}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells $physical_only $build/9_final.v
