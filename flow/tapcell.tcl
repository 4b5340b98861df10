# Well taps and end caps

source flow/common.tcl
open_stage 2_floorplan

# Rows are cut 1 um around each RAM, as its keep-out is
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 \
  -halo_width_y 1.0

save_stage 3_tapcell
