# ------------------------------------------------------------------------------
# phv_top.toml : sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = ["signoff/phv_top.limits.toml", "signoff/phv_top_bumps.toml"]
design  = "designs/phv_top.json"

# The database judged: final, or place while the layout is not routed
[vars]
database = "final"

[files]
synth = "build/phv_top/synth.v"
odb   = "build/phv_top/$database.odb"
gds   = "build/phv_top/final.gds"

# Delay-line SRAM: the kit's LEF and typical Liberty, the project's own model
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Stage tile, hardened at its own level
[[macro]]
name = "phv_stage"
lef  = "build/phv_stage/phv_stage.lef"
gds  = "build/phv_stage/final.gds"
lib  = { slow = "build/phv_stage/phv_stage_slow.lib", typical = "build/phv_stage/phv_stage_typ.lib", fast = "build/phv_stage/phv_stage_fast.lib" }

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
reason = "scan chains are stitched after placement; the RTL ties the top's scan outputs low"

[[mode]]
name = "func"
sdc  = ["constraints/phv_top/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/phv_top/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/phv_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/phv_top/capture.sdc"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "core reset pin, asynchronous; asserted directly and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizer; the tester drives the core and divider resets directly and holds rst_n steady around every clk edge"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "TAP reset, asynchronous, clears the TAP registers directly; IEEE 1149.1 keeps tms high while it rises, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.control[0]*"]
reason = "BIST run bit from the TAP, through the two-flop synchronizer u_bist.u_sync_run"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.control[1]*", "u_tap.control[2]*", "u_tap.control[3]*", "u_tap.control[4]*", "u_tap.control[5]*", "u_tap.control[6]*"]
reason = "inject and index bits, loaded with run at Update-DR and taken by phv_bist only when the synchronized run rises"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.status_active*", "u_bist.status_done*", "u_bist.status_fail*"]
reason = "BIST status bits to the TAP, through the two-flop synchronizers u_tap.u_sync_active, u_sync_done and u_sync_fail"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.status_map*"]
reason = "failure map, changed only at the edge that raises done and taken by the TAP only while the synchronized done is set"
