# xbar_sched clock margins and port budgets, shared by both modes
#
# The budgets are derived in doc/budgets.rst. Each crossing to a tile is split so that
# the two budgets and the top's wire add up to one cycle.

source constraints/xbar_common.tcl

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
