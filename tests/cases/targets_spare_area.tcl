# A placed tile whose spare clusters keep only four of their gate sets

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_\w+_(\d+)$} [$inst getName] -> copy] && $copy >= 4} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
