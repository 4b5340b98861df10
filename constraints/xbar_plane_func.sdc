# xbar_plane, mode func (times in ps, loads in fF)

create_clock -name clk -period 1176 [get_ports clk]

# Test controls are held off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/xbar_plane_io.sdc
