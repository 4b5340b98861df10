# Global placement, routability driven and, where the level allows the time, timing driven

source flow/common.tcl
open_stage 5_scan_swap

if {$place_timing_driven} {
  global_placement -density $place_density -timing_driven -routability_driven
} else {
  global_placement -density $place_density -routability_driven
}
estimate_parasitics -placement
report_stage 6_global_place

save_stage 6_global_place
