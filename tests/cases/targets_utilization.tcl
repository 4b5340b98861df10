# A placed tile with 1,000 extra flops at the core's centre, about two points of utilization

set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
for {set index 0} {$index < 1000} {incr index} {
  set inst [odb::dbInst_create $block $master extra_flop_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
