# Libraries, database and constraints for the physical stages of one level

set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build/reports
source flow/$level/settings.tcl
source flow/procs.tcl
suppress_message PPL 70

# Cell views of the three Vt flavours and the RAM
#
# The RAM has only a typical view, read at both corners.
source $platform/liberty_suppressions.tcl
read_cell_views {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} \
  [list $platform/lib/NLDM/fakeregfile_32x46.lib]

# Cells that the resizer must not pick
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

proc open_stage {name} {
  global build level platform dont_use
  read_db $build/$name.odb
  read_sdc constraints/${level}_func.sdc
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells $dont_use]
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

proc report_stage {name} {
  global build
  report_design_area
  sta::redirect_file_begin $build/reports/$name.rpt
  report_tns
  report_wns
  report_worst_slack -max
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

# Places pins in the given order along one die edge, one every pitch um from start. A pin
# on the west or east edge uses a horizontal layer, one on the south or north edge a
# vertical layer.
proc place_edge_pins {names edge layer start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set length 0.2
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    if {$edge in {west east}} {
      set size [list $length $width]
    } else {
      set size [list $width $length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Bits of a bus, lowest first
proc bus_bits {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Supply pins of every cell, new ones included
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Synthesized netlist on the kit's LEFs
proc load_netlist {} {
  global build level platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_32x46.lef
  read_verilog $build/1_synth.v
  link_design $level
  read_sdc constraints/${level}_func.sdc
}

# Side of a square core that holds the netlist at the given utilization once every
# flop has grown from DFFHQNx1 to SDFHx1, rounded to whole rows and sites
proc core_side {utilization} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
  set scan [expr {$flops * (0.3645 - 0.2916)}]
  set side [expr {sqrt(($cells + $scan + $macros) / $utilization)}]
  set side [expr {ceil($side / 0.54) * 0.54}]
  puts [format "floorplan: %d flops, cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.2f um square at %.0f%%" \
    $flops $cells $scan $macros $side [expr {100 * $utilization}]]
  return $side
}

# Share of standard cells in SLVT
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

# Database, DEF and netlist of a routed stage, the netlist without physical-only cells
proc save_final_stage {name} {
  global build
  save_stage $name
  write_def $build/$name.def
  set physical_only {}
  foreach vt {L R SL} {
    foreach cell {TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend physical_only ${cell}_ASAP7_75t_$vt
    }
  }
  write_verilog -remove_cells $physical_only $build/$name.v
}
