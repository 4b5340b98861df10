# A placed tile with 2,000 LVT and RVT cells swapped for their SLVT twins

set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {$swapped == 2000} break
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] && [string match *x* $name]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && ![$inst isDoNotTouch]} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
