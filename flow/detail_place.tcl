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
#
# The specification allows SLVT on at most 32% of cells. Synthesis leaves about 34%, and
# setup repair picks more. The SLVT cells with the most slack go back to their LVT twins
# until the share is down to the target. Cells with 100 ps of slack go first, and where
# they are too few the next by slack follow, since the limit holds whatever the slack.
proc limit_slvt {target} {
  set surplus [expr {int(([slvt_share] - $target) * [llength [get_cells *]])}]
  if {$surplus <= 0} {
    return
  }
  set candidates {}
  foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set slack [get_property [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] slack_max]
    if {$slack eq "INF"} {
      set slack 1e6
    }
    lappend candidates [list [get_full_name $cell] $slack [regsub {_SL$} [get_property $cell ref_name] _L]]
  }
  foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$surplus - 1}]] {
    lassign $candidate name slack twin
    replace_cell $name $twin
  }
}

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
