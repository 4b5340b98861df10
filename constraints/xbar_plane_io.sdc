# xbar_plane clock margins and port budgets, shared by both modes

source constraints/xbar_common.tcl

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
