# xbar_sched, mode shift (times in ps, loads in fF)

create_clock -name clk -period 10000 [get_ports clk]

# Every chain shifts in this mode
set_case_analysis 1 [get_ports scan_en]

source constraints/xbar_sched_io.tcl
