# Flat timing of xbar_plane through both partitions, one mode and one corner a session (sta)
#
# TOP_RUN, TILE_RUN and SCHED_RUN are folders laid out as a sign-off run writes them:
# layout/final.v and parasitics/CORNER.spef.

set mode $::env(MODE)
set corner $::env(CORNER)
set report_folder $::env(REPORTS)
set parasitics $::env(PARASITICS)
set platform $::env(FLOW_HOME)/platforms/asap7
set runs [dict create xbar_plane $::env(TOP_RUN) xbar_tile $::env(TILE_RUN) xbar_sched $::env(SCHED_RUN)]

# A bad case may point at other runs
if {[info exists ::env(FLAT_CASE)]} {
  source $::env(FLAT_CASE)
}

# A missing input stops the run before anything is read
set missing {}
dict for {level folder} $runs {
  foreach file [list $folder/layout/final.v $folder/parasitics/$corner.spef] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
}
if {![info exists sdc]} {
  set sdc constraints/xbar_plane_$mode.sdc
}
if {![file readable $sdc]} {
  lappend missing $sdc
}
if {$corner ni {SS FF}} {
  lappend missing "corner $corner"
}
if {[llength $missing]} {
  puts "flat_timing: FAILED, missing [join $missing {, }]"
  exit 1
}

# Cell views of the corner
#
# The partitions are linked from their netlists, so their own Liberty models stay out.
# The kit's known STA-1212 warning (a timing group from an output port) is left out,
# as in the flow's openroad sessions
suppress_msg 1212
foreach vt {L R SL} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${version}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# Netlists of the three levels, linked as one design
dict for {level folder} $runs {
  read_verilog $folder/layout/final.v
}
link_design xbar_plane

# Parasitics of the top and of every placed copy
set copies {u_tile0 xbar_tile u_tile1 xbar_tile u_tile2 xbar_tile u_tile3 xbar_tile u_sched xbar_sched}
read_spef [dict get $runs xbar_plane]/parasitics/$corner.spef
foreach {instance level} $copies {
  if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne $level} {
    puts "flat_timing: FAILED, xbar_plane has no $level named $instance"
    exit 1
  }
  read_spef -path $instance [dict get $runs $level]/parasitics/$corner.spef
}

# Constraints of the mode
#
# A database with a clock tree times propagated clocks, and the port budgets then count
# from the mean arrival at every register of the plane.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The RAMs lie inside the tiles, so the top's SDC does not give them the 10% derate of
# their typical-only view. The tile's SDC does, and the same lines are repeated here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Paths and annotation
file mkdir $report_folder
set stem $report_folder/${mode}_$corner
sta::redirect_file_begin $stem.rpt
puts "xbar_plane flat, mode $mode, corner $corner, parasitics $parasitics, clocks $::env(CLOCKS)"
report_parasitic_annotation
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# Summary in ps, one line a figure
set lines {}
set negative {}
set untimed {}
foreach {side word} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  lappend lines [format "%-6s %-5s %-3s WNS %9.1f ps  TNS %12.1f ps  %6d endpoints failing" $mode $word $corner $worst $total $failing]
  if {$worst > 1e9} {
    lappend untimed $word
  } elseif {$worst < 0} {
    lappend negative [format "%s %.1f ps on %d endpoints" $word $worst $failing]
  }
}
set stream [open $stem.summary w]
foreach line $lines {
  puts $line
  puts $stream "$line  ($parasitics)"
}
close $stream

# Verdict
#
# No constrained path leaves the worst slack infinite, which must not pass for a met one
if {[llength $untimed]} {
  puts "flat_timing: FAILED, nothing timed for [join $untimed { and }] in $mode at $corner"
  exit 1
}
if {[llength $negative]} {
  puts "flat_timing: FAILED, negative slack in $mode at $corner: [join $negative {, }]"
  exit 1
}
