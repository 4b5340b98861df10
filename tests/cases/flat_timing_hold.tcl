# Each partition's first flop is fed straight from a port of the top, which the SDC lets
# change at the clock edge itself, so the flop's hold time is not met
source tests/cases/flat_timing_toy.tcl
set runs [write_toy_plane $report_folder/levels $corner 2 ports]
