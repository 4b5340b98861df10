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

# Scan flop swap
#
# Every DFFHQN becomes the SDFH of its drive and Vt, with SE on the scan enable net. The
# scan flop has two pins more, so odb cannot swap the master in place, and each flop is
# rebuilt under its own name on the nets of its old pins. Any other flop or latch has no
# scan twin and stops the stage, unless it matches kept, because it would leave the chains
# short.
proc swap_scan_flops {scan_enable {kept {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $scan $name]
      foreach {pin net} $nets {
        if {$net ne "NULL"} {
          [$inst findITerm $pin] connect $net
        }
      }
      [$inst findITerm SE] connect $scan_enable
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![string match $kept $master]} {
      lappend left "[$inst getName] ($master)"
    }
  }
  puts "scan swap: $swapped flops"
  if {[llength $left]} {
    error "flops without a scan twin: [lrange $left 0 9]"
  }
}

# Links scan flops in the given order behind a net, each SI on the QN of the flop before,
# and returns the net of the last QN. An SI still tied low, as on a spare flop, leaves its
# net first, and a QN without a net gets a new one.
proc link_scan_flops {net insts} {
  set block [ord::get_db_block]
  foreach inst $insts {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  return $net
}

# Fillers and decaps in every free site of the rows
proc fill_rows {} {
  set fillers {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  check_placement
}
