# Chain 1 of a partition skips its second flop, for scripts/scan_shift.sh, which must refuse it

set block [ord::get_db_block]

# Next SI pin on a link, through any buffers
proc next_scan_input {net} {
  while {1} {
    set buffer_output ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $iterm
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffer_output [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$buffer_output eq ""} {
      error "no scan input after net [$net getName]"
    }
    set net $buffer_output
  }
}

set first [[next_scan_input [[$block findBTerm {scan_in[1]}] getNet]] getInst]
set second [[next_scan_input [[$first findITerm QN] getNet]] getInst]
set third [next_scan_input [[$second findITerm QN] getNet]]

# The third flop takes its SI from the first
$third disconnect
$third connect [[$first findITerm QN] getNet]
puts "bad case: [[$third getInst] getName] shifts from [$first getName], past [$second getName]"
