# Toy levels timed with an empty SDC, so that no path has a clock
source tests/cases/flat_timing_toy.tcl
set runs [write_toy_plane $report_folder/levels $corner 10 ring]
file mkdir $report_folder
set sdc $report_folder/empty.sdc
close [open $sdc w]
