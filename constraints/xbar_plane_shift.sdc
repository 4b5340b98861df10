# xbar_plane, mode shift (times in ps, loads in fF)

create_clock -name clk -period 10000 [get_ports clk]

# Every chain shifts, and the reset synchronizer is bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/xbar_plane_io.sdc
