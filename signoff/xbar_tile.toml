include = "signoff/xbar_tile.limits.toml"
design = "designs/xbar_tile.json"

[files]
synth = "build/xbar_tile/1_synth.v"
odb = "build/xbar_tile/14_eco.odb"
gds = "build/xbar_tile/14_eco.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile_shift.sdc"]

# Scan flops, chains and their enable are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# The straps are tied to constants at the top
[[crossing]]
scheme = "static"
from = ["tile_id", "cfg_divert"]
reason = "straps that the top ties to constants, one value for each placed copy"

# The tile answers a register read from the address alone, so the read strobe of the shared
# configuration bus is not used here
[[allow]]
what = "unread_input"
names = ["cfg_rd"]
reason = "register reads in the tile return the addressed register every cycle; the strobe stays on the port so that every partition has the same configuration bus"

# Port budgets of the partition, derived in doc/budgets.rst
[[timing.port]]
name = "rx_valid*"
input_ns = [0.0, 0.77]

[[timing.port]]
name = "rx_flit*"
input_ns = [0.0, 0.77]

[[timing.port]]
name = "tx_credit*"
input_ns = [0.0, 0.77]

[[timing.port]]
name = "tx_valid*"
output_ns = [0.0, 0.83]

[[timing.port]]
name = "tx_flit*"
output_ns = [0.0, 0.83]

[[timing.port]]
name = "rx_credit*"
output_ns = [0.0, 0.89]

[[timing.port]]
name = "rb_out_*"
output_ns = [0.0, 0.80]

[[timing.port]]
name = "cc_out_*"
output_ns = [0.0, 0.80]

[[timing.port]]
name = "rb_in_*"
input_ns = [0.0, 0.40]

[[timing.port]]
name = "cc_in_*"
input_ns = [0.0, 0.40]

[[timing.port]]
name = "desc_*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "ecr*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "gnt_*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "rbc_*"
input_ns = [0.0, 0.65]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "cfgp_valid"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "cfgp_flit*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "cfgr_ready"
output_ns = [0.0, 0.80]

[[timing.port]]
name = "cfgp_ready"
input_ns = [0.0, 0.70]

[[timing.port]]
name = "cfgr_valid"
input_ns = [0.0, 0.70]

[[timing.port]]
name = "cfgr_flit*"
input_ns = [0.0, 0.70]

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
# output sees a short top-level wire and a repeater
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
