# Small levels in the plane's hierarchy for the flat timing cases
#
# Each partition holds a flop, a chain of inverters and a flop. With inputs "ring" each
# partition is fed by the previous one's last flop. With inputs "ports" each is fed straight
# from a port of the top. The files are written under the flat timing folder. Their
# parasitics give the clock net alone, without wire, because a SPEF must hold one net.

proc write_toy_plane {folder corner chain inputs} {
  set instances {u_tile0 xbar_tile u_tile1 xbar_tile u_tile2 xbar_tile u_tile3 xbar_tile u_sched xbar_sched}
  set runs {}
  set texts {}

  # Partitions
  foreach level {xbar_tile xbar_sched} {
    set lines [list "module $level (clk, in, out);" "  input clk;" "  input in;" "  output out;"]
    for {set index 0} {$index <= $chain} {incr index} {
      lappend lines "  wire n$index;"
    }
    lappend lines "  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(in), .QN(n0));"
    for {set index 1} {$index <= $chain} {incr index} {
      lappend lines "  INVx1_ASAP7_75t_R inverter$index (.A(n[expr {$index - 1}]), .Y(n$index));"
    }
    lappend lines "  DFFHQNx1_ASAP7_75t_R last (.CLK(clk), .D(n$chain), .QN(out));" "endmodule"
    dict set runs $level [file join $folder $level]
    dict set texts $level [join $lines \n]
  }

  # Top, with every port that its SDC names
  set ports {clk rst_n scan_en scan_mode scan_in scan_out}
  set lines_top {}
  set count [expr {[llength $instances] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lappend ports rx${index}_valid tx${index}_valid rx${index}_flit tx${index}_flit rx${index}_credit tx${index}_credit
  }
  lappend lines_top "module xbar_plane ([join $ports {, }]);"
  lappend lines_top "  input clk;" "  input rst_n;" "  input scan_en;" "  input scan_mode;"
  lappend lines_top "  input \[0:0\] scan_in;" "  output \[0:0\] scan_out;"
  for {set index 0} {$index < $count} {incr index} {
    lappend lines_top "  input rx${index}_valid;" "  output tx${index}_valid;"
    lappend lines_top "  input \[0:0\] rx${index}_flit;" "  output \[0:0\] tx${index}_flit;"
    lappend lines_top "  output \[0:0\] rx${index}_credit;" "  input \[0:0\] tx${index}_credit;"
  }
  set index 0
  foreach {instance level} $instances {
    if {$inputs eq "ring"} {
      set source "tx[expr {($index + $count - 1) % $count}]_flit\[0\]"
    } else {
      set source "rx${index}_flit\[0\]"
    }
    lappend lines_top "  $level $instance (.clk(clk), .in($source), .out(tx${index}_flit\[0\]));"
    incr index
  }
  lappend lines_top "endmodule"
  dict set runs xbar_plane [file join $folder xbar_plane]
  dict set texts xbar_plane [join $lines_top \n]

  # Files as a sign-off run lays them out
  dict for {level run} $runs {
    file mkdir $run/layout $run/parasitics
    set stream [open $run/layout/final.v w]
    puts $stream [dict get $texts $level]
    close $stream
    set stream [open $run/parasitics/$corner.spef w]
    puts $stream [join [list {*SPEF "IEEE 1481-1998"} "*DESIGN \"$level\"" {*DATE ""} {*VENDOR ""} \
      {*PROGRAM ""} {*VERSION ""} {*DESIGN_FLOW ""} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER [ ]} \
      {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY} {} \
      {*D_NET clk 0} {*CONN} {*P clk I} {*END}] \n]
    close $stream
  }
  return $runs
}
