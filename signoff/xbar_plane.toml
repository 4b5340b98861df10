include = "signoff/xbar_plane.limits.toml"
design = "designs/xbar_plane.json"

# The top level is large: every tool gets three times its usual time
patience = 3

[vars]
tile_views = "build/views/xbar_tile"
sched_views = "build/xbar_plane/estimate"
tile_gds = "build/xbar_tile/14_eco.gds"
sched_gds = "build/xbar_sched/14_eco.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xbar_plane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_plane_shift.sdc"]

[files]
synth = "build/xbar_plane/1_synth.v"
odb = "build/xbar_plane/9_final.odb"
gds = "build/xbar_plane/9_final.gds"

# The top's flops are swapped for scan flops after the floorplan and stitched into chain
# 22 after placement, with the spare flops
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and chain 22 is stitched after placement"

# Reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stages"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two flops of the reset synchronizer, whose bypass is taken only in scan_mode"

# Port drivers and loads, as the SDC sets them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports keep the ingress and egress budgets in both modes
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.53]

# In shift the other ports keep their functional budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]

# Hardened partitions
#
# Their views are written by make views-tile and views-sched, each corner in a session of
# its own. CI checks the netlist against the scheduler's planned abstract and budget model;
# the layout is checked with -D sched_views=build/views/xbar_sched. Their GDS is that of each
# partition's ECO stage, and tile_gds and sched_gds name another build's.
[[macro]]
name = "xbar_tile"
lef = "$tile_views/xbar_tile.lef"
lib = { SS = "$tile_views/xbar_tile_SS.lib", TT = "$tile_views/xbar_tile_TT.lib", FF = "$tile_views/xbar_tile_FF.lib" }
gds = "$tile_gds"

[[macro]]
name = "xbar_sched"
lef = "$sched_views/xbar_sched.lef"
lib = { SS = "$sched_views/xbar_sched_SS.lib", TT = "$sched_views/xbar_sched_TT.lib", FF = "$sched_views/xbar_sched_FF.lib" }
gds = "$sched_gds"

# Coverage
#
# The grant enable of stepping A is low only in the cycle after the scheduler's reset register
# lets go, and no iteration-1 pick is held then, because the picks were reset and the mirror is
# empty. A pick is therefore never withdrawn, and the restore of its output VC acts only once
# change 1 of stepping B gates the enable.
[[coverage.exclude]]
module = "xbar_sched_column"
text = [
  "if (undo_out[O] && first_out_vc[O] == V) begin",
  "if (first_out_head[O] && !first_out_tail[O]) begin",
  "if (!first_out_head[O] && first_out_tail[O]) begin",
]
reason = "the withdrawn-pick restore needs alloc_grant_en low while an iteration-1 pick is held, which only stepping B's gating on PORT_ENABLE writes brings about; in stepping A the enable is low only in the first cycle after reset, when no pick is held"
