# Slow-corner views, the database of the stage before, constraints and wire RC of a top-level stage

set build build/xbar_plane
set platform $::env(FLOW_HOME)/platforms/asap7

source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*] {
      read_liberty $lib
    }
  }
}

read_liberty $::env(PLANE_TILE_VIEWS)/xbar_tile_SS.lib
read_liberty $::env(PLANE_SCHED_VIEWS)/xbar_sched_SS.lib

read_db $build/$previous_stage.odb
read_sdc $::env(PLANE_SDC)
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}]

set block [ord::get_db_block]
