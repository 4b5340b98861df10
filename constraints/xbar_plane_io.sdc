# xbar_plane clock margins and port budgets, shared by both modes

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

# Ingress flits and incoming credits
port_budget input 470 [get_ports {rx*_valid rx*_flit[*] tx*_credit[*]}]

# Egress flits and outgoing credits
port_budget output 530 [get_ports {tx*_valid tx*_flit[*]}]
port_budget output 590 [get_ports {rx*_credit[*]}]

# Scan
port_budget input 470 [get_ports {scan_in[*]}]
port_budget output 530 [get_ports {scan_out[*]}]

# rst_n is asserted asynchronously and only its release is timed, inside the
# synchronizer, so the pin keeps a one-cycle bound to it and no hold check.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
