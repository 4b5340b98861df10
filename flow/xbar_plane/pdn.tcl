# xbar_plane power grid: rails and straps in the top's own area, M7 straps over everything

set build build/xbar_plane
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
#
# The top's cells are sparse, so its M5 and M6 straps are far apart to leave the strips,
# corridor and band their tracks. M7 runs over the partitions too and carries their supply
# only. The die's grid above lands on the M7 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs stand at least 2.5 um from every partition edge that faces a channel: with an
# offset of 2.7 one pair ran 0.13 um from the east edges of tiles 0 and 1, and its M6 stubs
# to M7 shorted the row-bus pins there (110 route violations in plane-route-4). An offset of
# 6.73 puts the pairs at 7.94 um, in the middle of the column channel (148.34 um) and
# 2.5 um east of tiles 2 and 3 (288.74 um).
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 6.73
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias from M6 to M7 would stand 34 nm apart by default, closer than the deck's V6 spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions
#
# Their supply pins are M6 straps, reached from the top's M7 straps that cross them.
define_pdn_grid -name partitions -macro -cells {xbar_tile xbar_sched} -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
