# A database with a clock tree, one of whose leaf buffers is cut down to BUFx2 and moved to
# the corner of the core furthest from it

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set x [expr {$x - [$core xMin] < [$core xMax] - $x ? [$core xMax] - 2000 : [$core xMin]}]
    set y [expr {$y - [$core yMin] < [$core yMax] - $y ? [$core yMax] - 2000 : [$core yMin]}]
    $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    break
  }
}
