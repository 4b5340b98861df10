# xbar_sched floorplan: core and pins

source flow/common.tcl

load_netlist
set block [ord::get_db_block]

# Core: its utilization and shape are the level's settings, whose comments give the trials
set area [expr {pow([core_side $core_utilization], 2)}]
set width [expr {ceil(sqrt($area / $core_aspect) / 0.54) * 0.54}]
set height [expr {ceil($area / $width / 0.27) * 0.27}]
set margin 1.08
puts [format "floorplan: core %.2f x %.2f um" $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl

# Buses of one tile, port by port and then row input by row input
proc tile_pins {tile} {
  set pins {}
  for {set port 0} {$port < 8} {incr port} {
    lappend pins "desc_valid$tile\[$port\]" "desc_col$tile\[$port\]" "desc_vc$tile\[$port\]" \
      "desc_head$tile\[$port\]" "desc_tail$tile\[$port\]" \
      {*}[bus_bits desc_out$tile 4 [expr {4 * $port}]] {*}[bus_bits desc_slot$tile 2 [expr {2 * $port}]]
    foreach column {0 1} {
      set index [expr {2 * $port + $column}]
      lappend pins "rbc_valid$tile\[$index\]" {*}[bus_bits rbc_slot$tile 2 [expr {2 * $index}]]
    }
    lappend pins {*}[bus_bits ecr$tile 2 [expr {2 * $port}]]
  }
  for {set input 0} {$input < 16} {incr input} {
    lappend pins "gnt_valid$tile\[$input\]" {*}[bus_bits gnt_slot$tile 2 [expr {2 * $input}]] \
      {*}[bus_bits gnt_out$tile 4 [expr {4 * $input}]] "gnt_drop$tile\[$input\]"
  }
  return $pins
}

# North edge
#
# Tiles 0 and 3 reach the scheduler from the north, down the corridor beside tile 3 and
# along the band under the notch. The register bus, clock, reset and scan follow them.
set config_pins [list cfg_wr cfg_rd {*}[bus_bits cfg_addr 8] {*}[bus_bits cfg_wdata 32] \
  cfg_rvalid {*}[bus_bits cfg_rdata 32]]
set control_pins [list clk rst_n scan_en {*}[bus_bits scan_in 2] {*}[bus_bits scan_out 2]]
set north_pins [concat [tile_pins 0] [tile_pins 3] $config_pins $control_pins]
set pitch [expr {max(0.096, floor(($width - 2.0) / [llength $north_pins] / 0.048) * 0.048)}]
place_edge_pins $north_pins north M5 [expr {$margin + 1.0}] $pitch

# West edge
#
# Tile 2 faces this edge across the gap and tile 1's buses turn in from the south strip,
# so tile 1 takes the south part and tile 2 the north part.
set west_pins [concat [tile_pins 1] [tile_pins 2]]
set pitch [expr {max(0.096, floor(($height - 2.0) / [llength $west_pins] / 0.048) * 0.048)}]
place_edge_pins $west_pins west M4 [expr {$margin + 1.0}] $pitch

check_pins_placed

save_stage 2_floorplan
