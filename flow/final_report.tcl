# Extraction and the final timing reports at both corners

set multi_corner 1
set ::clock_tree_built 1
source flow/common.tcl
source flow/clock.tcl
open_stage 13_final
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/13_final.spef
file delete $level.totCap
read_spef -corner slow $build/13_final.spef
read_spef -corner fast $build/13_final.spef

report_clock_latencies 13_final
report_stage 13_final
sta::redirect_file_begin $build/reports/13_final_hold.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1
sta::redirect_file_end
