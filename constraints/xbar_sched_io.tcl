# xbar_sched clock margins and port budgets, shared by both modes
#
# The budgets are derived in doc/budgets.rst. Each crossing to a tile is split so that
# the two budgets and the top's wire add up to one cycle.

# Clock margins
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {direction max ports} {
  global outside
  set_${direction}_delay {*}$outside -max $max $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

# Tiles
foreach tile {0 1 2 3} {
  port_budget input 750 [get_ports [list desc_valid$tile\[*\] desc_col$tile\[*\] desc_vc$tile\[*\] \
    desc_head$tile\[*\] desc_tail$tile\[*\] desc_out$tile\[*\] desc_slot$tile\[*\] ecr$tile\[*\]]]
  port_budget output 900 [get_ports [list rbc_valid$tile\[*\] rbc_slot$tile\[*\]]]
  port_budget output 850 [get_ports [list gnt_valid$tile\[*\] gnt_slot$tile\[*\] gnt_out$tile\[*\] gnt_drop$tile\[*\]]]
}

# Register bus
port_budget input 750 [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
port_budget output 850 [get_ports {cfg_rvalid cfg_rdata[*]}]

# Reset
port_budget input 750 [get_ports {rst_n}]

# Scan
port_budget input 750 [get_ports {scan_in[*]}]
port_budget output 850 [get_ports {scan_out[*]}]
