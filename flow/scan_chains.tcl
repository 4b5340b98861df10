# Scan chains stitched by location, on the scan_in and scan_out ports of the RTL

source flow/common.tcl
open_stage 7_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Order
#
# The core is cut into vertical stripes of equal flop count, one for each chain, and
# each stripe is walked in a serpentine over bands 10 um high.
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set band 10.0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set walk {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend walk [list $inst $row $along]
  }
  set walk [lsort -real -index 2 $walk]
  set walk [lsort -integer -index 1 $walk]
  lappend chains [lmap flop $walk {lindex $flop 0}]
}

# Stitching
#
# The first flop takes scan_in, each later one the QN of the one before, and scan_out
# leaves the tie cell that held it low in the RTL. The chain inverts at every SDFH,
# since the cell has only QN.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $net
  }
  set net [link_scan_flops $net [lindex $chains $chain]]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}

save_stage 8_scan_chains
