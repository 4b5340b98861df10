# xbar_tile floorplan: core, RAM columns, keep-outs and pins

source flow/common.tcl

load_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Square core at 46% once the flops carry scan
set side [core_side 0.46]
set margin 1.08
set die [expr {$side + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $platform/openRoad/make_tracks.tcl

# RAM columns
#
# Ports 0 to 3 are stacked in the column at the port edge, mirrored so that their pins
# face east, and ports 4 to 7 in a second column whose pins face west. Both pin rows open
# onto one access channel, which takes the write and read logic and later the RAMs' hold
# buffers. The stack stands against the north edge, leaving the south end of the port
# edge to the pins.
set ram_width 6.08
set ram_height 16.8
set channel 12.0
set stack_gap 0.54
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 8} {
  error "expected 8 RAMs, found [llength $rams]"
}
set column_x [list $margin [expr {$margin + $ram_width + $channel}]]
set top [expr {$margin + $side}]
# The RAM pins are 24 nm squares on M4 at the pin edge. Where an M5 track (offset 0.012,
# pitch 0.048) crossed them, the router took them from above through the one M5 track at
# the RAM's edge, which a column of pins 96 nm apart could not share (DRT-0255 on every RAM
# of the second column). Each column is moved east until no M5 track crosses its pins, so
# they are reached on M4 from the channel. The pins must also sit on M4 tracks (offset
# 0.012, pitch 0.048), or every wire that reaches one overlaps it in part and breaks the
# rectangle-only and end-of-line rules (1,180 rect-only faults on M4 after the first
# routing iteration). A RAM bottom on a multiple of 2.16 um lies on both the row grid
# (0.27) and the M4 grid.
proc clear_of_m5_tracks {x pin_offset} {
  while {1} {
    set left [expr {$x + $pin_offset}]
    set track [expr {0.012 + ceil(($left - 0.012) / 0.048 - 1e-9) * 0.048}]
    if {$track > $left + 0.024 + 1e-9} {
      return $x
    }
    set x [expr {$x + 0.004}]
  }
}
set column_x [list [clear_of_m5_tracks [lindex $column_x 0] [expr {$ram_width - 0.024}]] \
  [clear_of_m5_tracks [lindex $column_x 1] 0.0]]

foreach ram $rams {
  set port [lsearch -exact $rams $ram]
  set column [expr {$port / 4}]
  set row [expr {$port % 4}]
  set x [lindex $column_x $column]
  set y [expr {$top - ($row + 1) * $ram_height - $row * $stack_gap}]
  set y [expr {floor($y / 2.16) * 2.16}]
  set orientation [expr {$column == 0 ? "MY" : "R0"}]
  place_macro -macro_name $ram -location [list $x $y] -orientation $orientation -exact
  [$block findInst $ram] setPlacementStatus FIRM
}
set stack_bottom $y

# Keep-outs
#
# A hard blockage of 1 um around every RAM keeps cells off its pins and out of the narrow
# gaps in the stack. Rows are cut there too when the taps go in.
set halo 1.0
foreach ram $rams {
  set box [[$block findInst $ram] getBBox]
  create_blockage -region [list \
    [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# Port pins
#
# The die ports sit on the west edge, port 7 next to the column channel and port 0
# furthest from it, on every other M6 track. Every pin on the two vertical edges is on M6,
# because a tile mirrored about the x axis cannot keep both M4 and M6 pins on the top's
# tracks, and M6 passes over the RAMs. With a pin on every track the 784 port nets and
# their buffers overflowed global routing along the edge (4,382 of 4,675 overflows within
# 10 um of it), so they are spread over twice the length, past the foot of the RAM stack.
set port_pins {}
for {set port 7} {$port >= 0} {incr port -1} {
  lappend port_pins {*}[bus_bits tx_credit 2 [expr {2 * $port}]]
  lappend port_pins {*}[bus_bits tx_flit 46 [expr {46 * $port}]]
  lappend port_pins "tx_valid\[$port\]"
  lappend port_pins {*}[bus_bits rx_credit 2 [expr {2 * $port}]]
  lappend port_pins {*}[bus_bits rx_flit 46 [expr {46 * $port}]]
  lappend port_pins "rx_valid\[$port\]"
}
set end [place_edge_pins $port_pins west M6 [expr {$margin + 0.5}] 0.128]
puts [format "floorplan: port pins up to %.2f um, RAM stack from %.2f um" $end $stack_bottom]

# Row-bus pins
#
# Out and in lanes alternate bit by bit on the east edge, so the mirrored row partner's
# matching pin is one pitch away.
set row_bus_pins {}
for {set lane 7} {$lane >= 0} {incr lane -1} {
  lappend row_bus_pins "rb_out_valid\[$lane\]" "rb_in_valid\[$lane\]"
  foreach out [bus_bits rb_out_slot 2 [expr {2 * $lane}]] in [bus_bits rb_in_slot 2 [expr {2 * $lane}]] {
    lappend row_bus_pins $out $in
  }
  foreach out [bus_bits rb_out_flit 46 [expr {46 * $lane}]] in [bus_bits rb_in_flit 46 [expr {46 * $lane}]] {
    lappend row_bus_pins $out $in
  }
}
set pitch [expr {max(0.064, floor($side / [llength $row_bus_pins] / 0.064) * 0.064)}]
set start [expr {$margin + ($side - $pitch * [llength $row_bus_pins]) / 2}]
place_edge_pins $row_bus_pins east M6 $start $pitch

# Column-channel pins
#
# The same alternation on the south edge, lane 7 at the west end next to the port pins
# of the port that it feeds.
set column_pins {}
for {set lane 7} {$lane >= 0} {incr lane -1} {
  lappend column_pins "cc_out_valid\[$lane\]" "cc_in_valid\[$lane\]"
  foreach out [bus_bits cc_out_flit 46 [expr {46 * $lane}]] in [bus_bits cc_in_flit 46 [expr {46 * $lane}]] {
    lappend column_pins $out $in
  }
}
set pitch [expr {max(0.096, floor(($side - 4.0) / [llength $column_pins] / 0.048) * 0.048)}]
place_edge_pins $column_pins south M5 [expr {$margin + 2.0}] $pitch

# Scheduler, configuration, clock, reset and scan pins
#
# They share the north edge. The row-buffer credits feed the launch arbiters in the
# cycle they arrive, so they enter straight above the RAM access channel, where the
# arbiters drive the RAMs' read addresses, with port 0's configuration handshake next to
# them. The grants come last, towards the row buffer.
set credit_pins {}
for {set index 0} {$index < 16} {incr index} {
  lappend credit_pins "rbc_valid\[$index\]" {*}[bus_bits rbc_slot 2 [expr {2 * $index}]]
}
set config_pins [list cfgp_ready cfgr_ready cfgp_valid cfgr_valid]
foreach out [bus_bits cfgp_flit 46] in [bus_bits cfgr_flit 46] {
  lappend config_pins $out $in
}
set descriptor_pins {}
for {set port 0} {$port < 8} {incr port} {
  lappend descriptor_pins "desc_valid\[$port\]" "desc_col\[$port\]" "desc_vc\[$port\]" \
    "desc_head\[$port\]" "desc_tail\[$port\]" {*}[bus_bits desc_out 4 [expr {4 * $port}]] \
    {*}[bus_bits desc_slot 2 [expr {2 * $port}]] {*}[bus_bits ecr 2 [expr {2 * $port}]]
}
set control_pins [list cfg_wr cfg_rd {*}[bus_bits cfg_addr 8] {*}[bus_bits cfg_wdata 32] \
  {*}[bus_bits scan_in 5] scan_en rst_n clk {*}[bus_bits tile_id 2] cfg_divert {*}[bus_bits scan_out 5]]
set grant_pins {}
for {set input 0} {$input < 16} {incr input} {
  lappend grant_pins "gnt_valid\[$input\]" {*}[bus_bits gnt_slot 2 [expr {2 * $input}]] \
    {*}[bus_bits gnt_out 4 [expr {4 * $input}]] "gnt_drop\[$input\]"
}
set north_pins [concat $credit_pins $config_pins $descriptor_pins $control_pins $grant_pins]
set start [expr {$margin + $ram_width + $halo + 0.5}]
place_edge_pins $north_pins north M5 $start 0.096

check_pins_placed

save_stage 2_floorplan
