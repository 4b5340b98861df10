# xbar_plane global placement of the top's own cells and repeaters

set previous_stage 3_pdn
source flow/xbar_plane/open.tcl

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Port buffers
buffer_ports -inputs -outputs

# Channels
#
# The row and column channels are kept for hold buffers on the crossings, so global
# placement is held out of them by soft blockages. Legalization and repair may still use
# them.
set tiles [lmap name {u_tile0 u_tile1 u_tile2 u_tile3} { [$block findInst $name] getBBox }]
lassign $tiles north_west south_west south_east north_east
foreach {left bottom right top} [list \
    [$north_west xMax] [$south_west yMin] [$north_east xMin] [$north_west yMax] \
    [$south_west xMin] [$south_west yMax] [$south_east xMax] [$north_west yMin]] {
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setSoft
}

# Global placement
#
# The top's cells are few and its area is large, so the target density is that of a
# normal block and the cells stay near the pins and partitions that they serve.
global_placement -density 0.6 -pad_left 1 -pad_right 1 -timing_driven

# Long crossings
#
# The crossings to the scheduler and the ports of tiles 2 and 3 run 400 to 600 um. At the
# platform's wire resistance a 200 um segment costs about 110 ps of wire delay and a
# 100 um one about 30, so repeaters go in at least every 100 um, and timing repair then
# resizes and moves them on the failing paths.
repair_design -max_wire_length 100
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

estimate_parasitics -placement
report_tns
report_wns

write_db $build/4_global_place.odb
