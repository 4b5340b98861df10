# Clock tree, port budgets against the built tree, setup and hold repair at both corners

set multi_corner 1
source flow/common.tcl
source flow/clock.tcl
source flow/port_skew.tcl
open_stage 9_detail_place

# Scan enable tree
#
# Case analysis holds scan_en in the func constraints, so repair after placement left its
# net unbuffered (over 5,000 pins on the scheduler). It is repaired here with the case
# analysis lifted, for the shift mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
connect_supplies
detailed_placement

# Clock wires
#
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above, and
# M5 has 19 ohm/um, so the tree is estimated on M5.
set_wire_rc -clock -layer M5

# RAM clock pins
#
# The tree builder puts macros on a tree of their own, which clocked each RAM well before
# the flops around it. The RAMs' clock pins are taken off the net before the tree is built
# and given a buffer of their own on the tree after it.
set ram_clocks [detach_macro_clocks]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets
attach_macro_clocks $ram_clocks
set_propagated_clock [all_clocks]

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
connect_supplies
detailed_placement

report_clock_latencies 10_cts_tree
save_stage 10_cts_tree

# Setup, then hold at the fast corner with a margin for the routed wires
estimate_parasitics -placement
if {$repair_setup} {
  repair_timing -setup -setup_margin 0 {*}$setup_repair_args
}
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latencies 10_cts
report_port_register_arrivals [port_skew_limit]
puts [format "SLVT share %.1f%%" [expr {100 * [slvt_share]}]]
report_stage 10_cts
save_stage 10_cts
