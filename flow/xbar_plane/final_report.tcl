# xbar_plane extraction and the final timing reports at SS and FF

set previous_stage 9_final
set multi_corner 1
source flow/xbar_plane/open.tcl
source flow/xbar_plane/clock.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
file delete xbar_plane.totCap
read_spef -corner slow $build/9_final.spef
read_spef -corner fast $build/9_final.spef
read_constraints

report_partition_clocks 9_final
sta::redirect_file_begin $build/reports/9_final.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_tns
report_wns
report_worst_slack -min
report_design_area
