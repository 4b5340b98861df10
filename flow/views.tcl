# Abstract and Liberty timing model of a partition, one corner a session

set level $::env(LEVEL)
set corner $::env(CORNER)
set database $::env(DATABASE)
set platform $::env(FLOW_HOME)/platforms/asap7
set views build/views/$level
file mkdir $views

# Cell views of the one corner
#
# Only one corner may be loaded, because with several the fast model gets the slow
# clock-to-output. The RAM has a typical view alone and is read at every corner.
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${version}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

read_db $database
set block [ord::get_db_block]

# Constraints
#
# The partition's own SDC is read without its port drivers. write_timing_model counts
# the clock port's driving cell into every arc, which made each arc about 7 ps slower.
rename set_driving_cell port_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/${level}_func.sdc
rename set_driving_cell {}
rename port_driving_cell set_driving_cell

# Wires: extracted on a routed database, estimated on a placed one. Clocks are propagated
# wherever the database holds its clock tree, so that the view carries the tree's insertion
# delay and the input capacitance of its root. A view of a placement without its tree gives
# the top the whole clock net as the pin's load (2.5 pF on the scheduler) and no insertion.
source $platform/setRC.tcl
set clock_net [[$block findBTerm clk] getNet]
set tree_built [expr {[llength [$clock_net getITerms]] < 64}]
puts "views: clock tree [expr {$tree_built ? {built} : {not built}}], [llength [$clock_net getITerms]] pins on the clock port's net"
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

# Timing model
write_timing_model -library_name ${level}_${corner} -cell_name $level $views/${level}_${corner}.lib

# Abstract
#
# The partition will route on M1 to M6 everywhere inside its outline, but a placed
# database has no signal wires yet and nothing on M3. Every routing layer is therefore
# blocked over the core first, and the abstract then blocks each occupied layer over the
# whole outline. The abstract does not depend on the corner, so the slow session alone
# writes it.
if {$corner eq "SS"} {
  set core [$block getCoreArea]
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
