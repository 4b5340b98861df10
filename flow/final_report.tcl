# Extraction and the final timing reports at both corners, of the stage named by STAGE

set stage $::env(STAGE)
set multi_corner 1
set ::clock_tree_built 1
source flow/common.tcl
source flow/clock.tcl
source flow/port_skew.tcl
open_stage $stage
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
file delete $level.totCap
read_spef -corner slow $build/$stage.spef
read_spef -corner fast $build/$stage.spef

report_clock_latencies $stage
report_port_register_arrivals [port_skew_limit]
report_stage $stage
sta::redirect_file_begin $build/reports/${stage}_hold.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1
sta::redirect_file_end
