# A placed tile without its southwest spare cluster, which leaves the corner's cells
# about 50 um along x and y, 40 um in a straight line, from the nearest one

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_0_0_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
