# The placed top with the scheduler 10 um further east, 21.9 um from tile 2

set inst [[ord::get_db_block] findInst u_sched]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
$inst setPlacementStatus FIRM
