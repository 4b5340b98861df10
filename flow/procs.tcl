# Procedures shared by the stages of the partitions and the top

# Cell views of the three Vt flavours and the level's macro views, at each corner
#
# Placement stages load the slow corner alone. The clock tree and routing stages set
# multi_corner first and load the slow and fast corners, so that hold is repaired at the
# fast one. Versions gives each library group the version of its files, and CORNER in the
# path of a macro view stands for SS or FF.
proc read_cell_views {versions views} {
  global platform multi_corner
  if {[info exists multi_corner] && $multi_corner} {
    define_corners slow fast
    set corner_names {slow SS fast FF}
  } else {
    set corner_names {{} SS}
  }
  foreach {corner_name corner_tag} $corner_names {
    set corner_arg [expr {$corner_name eq "" ? {} : [list -corner $corner_name]}]
    foreach vt {L R SL} {
      foreach {group version} $versions {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${version}.lib*] {
          read_liberty {*}$corner_arg $lib
        }
      }
    }
    foreach view $views {
      read_liberty {*}$corner_arg [string map [list CORNER $corner_tag] $view]
    }
  }
}

# Every pin must have a place
proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "pins without a place: [lrange $unplaced 0 9]"
  }
}
