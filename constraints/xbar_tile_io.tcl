# xbar_tile clock margins and port budgets, shared by both modes
#
# The budgets are derived in doc/budgets.rst. Each crossing between two partitions is
# split so that the two budgets and the top's wire add up to one cycle.

source constraints/xbar_common.tcl

# The RAM has only a typical view, so its delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Die ports, behind the top's wires
port_budget input 770 [get_ports {rx_valid[*] rx_flit[*] tx_credit[*]}]
port_budget output 830 [get_ports {tx_valid[*] tx_flit[*]}]
port_budget output 890 [get_ports {rx_credit[*]}]

# Row bus and column channel
port_budget output 800 [get_ports {rb_out_valid[*] rb_out_slot[*] rb_out_flit[*]}]
port_budget output 800 [get_ports {cc_out_valid[*] cc_out_flit[*]}]
port_budget input 400 [get_ports {rb_in_valid[*] rb_in_slot[*] rb_in_flit[*]}]
port_budget input 400 [get_ports {cc_in_valid[*] cc_in_flit[*]}]

# Scheduler
port_budget output 850 [get_ports {desc_valid[*] desc_col[*] desc_vc[*] desc_head[*] desc_tail[*] desc_out[*] desc_slot[*]}]
port_budget output 850 [get_ports {ecr[*]}]
port_budget input 750 [get_ports {gnt_valid[*] gnt_slot[*] gnt_out[*] gnt_drop[*]}]
port_budget input 650 [get_ports {rbc_valid[*] rbc_slot[*]}]

# Configuration engine and register bus
port_budget input 750 [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
port_budget output 850 [get_ports {cfgp_valid cfgp_flit[*]}]
port_budget output 800 [get_ports {cfgr_ready}]
port_budget input 700 [get_ports {cfgp_ready cfgr_valid cfgr_flit[*]}]

# Reset
port_budget input 750 [get_ports {rst_n}]

# Straps
#
# tile_id and cfg_divert are tied to constants at the top and never change, so they get
# no port budget. A bound of one period from the pin keeps their paths timed, and hold
# from a constant cannot fail.
set_max_delay -ignore_clock_latency -from [get_ports {tile_id[*] cfg_divert}] 1176
set_false_path -hold -from [get_ports {tile_id[*] cfg_divert}]

# Scan
port_budget input 750 [get_ports {scan_in[*]}]
port_budget output 850 [get_ports {scan_out[*]}]
