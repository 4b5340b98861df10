include = "signoff/xbar_sched.limits.toml"
design = "designs/xbar_sched.json"

# The scheduler holds 127,000 cells, five times the tile: every tool gets three times its
# usual time
patience = 3

[files]
synth = "build/xbar_sched/1_synth.v"
odb = "build/xbar_sched/14_eco.odb"
gds = "build/xbar_sched/14_eco.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xbar_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_sched_shift.sdc"]

# Scan flops, chains and their enable are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Port budgets of the partition, derived in doc/budgets.rst
[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "ecr*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "rbc_*"
output_ns = [0.0, 0.90]

[[timing.port]]
name = "gnt_*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "cfg_wr"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "cfg_rd"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "cfg_addr*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "cfg_rvalid"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "cfg_rdata*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.85]

# Every input, the clock too, is driven by a mid-size buffer of the top, and every
# output sees a top-level wire and a repeater
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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
