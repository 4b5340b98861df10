# Scan flop swap: every DFFHQN becomes the SDFH of its drive and Vt, with SE on scan_en

source flow/common.tcl
open_stage 4_pdn

set block [ord::get_db_block]
swap_scan_flops [[$block findBTerm scan_en] getNet]

connect_supplies
save_stage 5_scan_swap
