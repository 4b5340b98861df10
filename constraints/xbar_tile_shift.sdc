# xbar_tile, mode shift (times in ps, loads in fF)

create_clock -name clk -period 10000 [get_ports clk]

# Every chain shifts in this mode, and the clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]

source constraints/xbar_tile_io.tcl
