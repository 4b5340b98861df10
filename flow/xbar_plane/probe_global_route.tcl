# First global route of the top's clock tree database with one setting changed, for reading
# the overflow; saves nothing
#
# Run from the root with the same views as the tree stage. One of:
#   PROBE_ORIGIN_Y=um      routing grid moved up by that much (-grid_origin)
#   PROBE_NO_NDR=nets      those nets' non-default rules taken off first
#   PROBE_MACRO_EXTENSION=gcells
#   PROBE_CUGR=1           the CUGR router
# and, with any of them or none, PROBE_GUIDES=1 to write the guides to
# build/xbar_plane/reports/probe_NAME.guide, for a count of nets per gcell.
# The congestion report goes to build/xbar_plane/reports/probe_NAME.rpt, NAME from PROBE_NAME.

set build build/xbar_plane
read_db $build/6_cts.odb
set block [ord::get_db_block]
if {[info exists ::env(PROBE_NO_NDR)]} {
  foreach name $::env(PROBE_NO_NDR) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "probe: no net $name"
    }
    $net setNonDefaultRule NULL
  }
}
# Layers and adjustments as in flow/xbar_plane/global_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.0
set args [list -congestion_report_file $build/reports/probe_$::env(PROBE_NAME).rpt \
  -congestion_iterations 15 -allow_congestion -verbose]
if {[info exists ::env(PROBE_ORIGIN_Y)]} {
  lappend args -grid_origin [list 0 [expr {round($::env(PROBE_ORIGIN_Y) * [$block getDbUnitsPerMicron])}]]
}
if {[info exists ::env(PROBE_MACRO_EXTENSION)]} {
  set_macro_extension $::env(PROBE_MACRO_EXTENSION)
}
if {[info exists ::env(PROBE_CUGR)]} {
  lappend args -use_cugr
}
global_route {*}$args
if {[info exists ::env(PROBE_GUIDES)]} {
  write_guides $build/reports/probe_$::env(PROBE_NAME).guide
}
