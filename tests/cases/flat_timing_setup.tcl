# Each partition's flops are 150 inverters apart, far more than a cycle at SS
source tests/cases/flat_timing_toy.tcl
set runs [write_toy_plane $report_folder/levels $corner 150 ring]
