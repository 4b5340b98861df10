# xbar_tile settings of the shared stages

# Global placement
set place_density 0.60
set place_timing_driven 1

# Setup repair after placement
set repair_setup 1
set setup_repair_args {-repair_tns 100}

# Spare clusters
#
# 2.5% of the cell area at placement keeps spares above the required 2% once the clock
# tree and hold repair have added their cells.
set spare_pitch 26.0
set spare_share 0.025

# Scan
set scan_chains 5
