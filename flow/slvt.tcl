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

