# Port buffers, electrical and timing repair, detailed placement and the slow-corner report

source flow/common.tcl
open_stage 8_scan_chains

estimate_parasitics -placement

# Port buffers
#
# buffer_ports leaves out scan_en, which is held by case analysis, so its buffer is
# inserted by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$scan_enable getName] -buffer_name scan_en_port_buffer \
  -net_name scan_en_buffered

# Slew, capacitance and fanout
repair_design
connect_supplies
detailed_placement

# SLVT share
source flow/slvt.tcl
estimate_parasitics -placement
set share [slvt_share]
limit_slvt 0.28
puts [format "SLVT share %.1f%% before setup repair, %.1f%% after synthesis" [expr {100 * [slvt_share]}] [expr {100 * $share}]]

# Setup
if {$repair_setup} {
  estimate_parasitics -placement
  repair_timing -setup {*}$setup_repair_args
  limit_slvt 0.31
}
connect_supplies
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
puts [format "SLVT share %.1f%%" [expr {100 * [slvt_share]}]]
report_stage 9_detail_place
write_def $build/9_detail_place.def
save_stage 9_detail_place
