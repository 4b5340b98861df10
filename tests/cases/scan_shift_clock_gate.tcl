# A tile clock gate with its test enable tied low, for scripts/scan_shift.sh, which must refuse it.
# The chains still trace, so only the shift simulation can find it.

set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {![llength $gates]} {
  error "no clock gate in [$block getName]"
}
set gate [$block findInst [lindex [lsort $gates] 0]]

set tie ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set tie [[$inst findITerm L] getNet]
    break
  }
}
if {$tie eq "" || $tie eq "NULL"} {
  error "no tie-low net in [$block getName]"
}

set enable [$gate findITerm SE]
$enable disconnect
$enable connect $tie

# Scan flops behind the gate, through any clock buffers
set behind 0
set nets [list [[$gate findITerm GCLK] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr behind
    } elseif {[regexp {^(BUF|CKINV|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "bad case: test enable of [$gate getName] tied low, $behind scan flops behind it"
