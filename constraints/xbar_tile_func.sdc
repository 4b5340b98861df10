# xbar_tile, mode func (times in ps, loads in fF)

create_clock -name clk -period 1176 [get_ports clk]

# Scan shift is held off in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/xbar_tile_io.tcl
