# ------------------------------------------------------------------------------
# phv_stage.toml : sign-off configuration of the stage tile
# ------------------------------------------------------------------------------

include = "signoff/phv_stage.limits.toml"
design  = "designs/phv_stage.json"

# The database judged: final, or place while the layout is not routed
[vars]
database = "final"

[files]
synth = "build/phv_stage/synth.v"
odb   = "build/phv_stage/$database.odb"
gds   = "build/phv_stage/final.gds"

# Power from the sustained workload, between the figures it prints
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Scan ports stand in the RTL tied off; the chains are stitched in the layout
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

[[mode]]
name = "func"
sdc  = ["constraints/phv_stage/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/phv_stage/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/phv_stage/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/phv_stage/capture.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, derived from the top's (constraints/phv_stage/figures.tcl)
# ------------------------------------------------------------------------------

# The SRAM read: 218 ps with its 10% derate and 50 ps of wire and buffer;
# earliest 196 ps less 60 ps of early SRAM clock and 36 ps for its spread
[[timing.port]]
name     = "vector_*"
modes    = ["func", "bist"]
input_ns = [0.100, 0.290]

[[timing.port]]
name     = "vector_*"
modes    = ["shift", "capture"]
input_ns = [0.100, 7.790]

# Tile to tile: the cycle less uncertainty and 35 ps of channel, shared evenly
[[timing.port]]
name     = "forward_in_*"
modes    = ["func", "bist"]
input_ns = [0.0, 0.475]

[[timing.port]]
name     = "forward_in_*"
modes    = ["shift", "capture"]
input_ns = [0.0, 8.753]

[[timing.port]]
name      = "forward_out_*"
modes     = ["func", "bist"]
output_ns = [-0.030, 0.475]

[[timing.port]]
name      = "forward_out_*"
modes     = ["shift", "capture"]
output_ns = [-0.030, 8.754]

# Keys and action results: the top's budget and 45 ps of top buffer and wire
[[timing.port]]
name      = "key_*"
modes     = ["func", "bist"]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "key_*"
modes     = ["shift", "capture"]
output_ns = [0.0, 3.045]

[[timing.port]]
name     = "action_*"
modes    = ["func", "bist"]
input_ns = [0.0, 0.420]

[[timing.port]]
name     = "action_*"
modes    = ["shift", "capture"]
input_ns = [0.0, 3.045]

# Dependency type from the top's phase 0 registers, one phase early in scan
[[timing.port]]
name     = "dependency*"
modes    = ["shift", "capture"]
input_ns = [0.0, 8.250]

# Chains: the top's 30% and 45 ps of top buffer and wire
[[timing.port]]
name       = "scan_in*"
modes      = ["func", "bist"]
input_ns   = [0.0, 0.328]

[[timing.port]]
name       = "scan_in*"
modes      = ["shift", "capture"]
input_ns   = [0.0, 3.045]

[[timing.port]]
name       = "scan_out*"
modes      = ["func", "bist"]
output_ns  = [0.0, 0.328]

[[timing.port]]
name       = "scan_out*"
modes      = ["shift", "capture"]
output_ns  = [0.0, 3.045]

# Control from the top, 30% of the period
[[timing.port]]
name       = "*"
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0
