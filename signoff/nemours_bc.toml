# ===========================================================================
# nemours_bc.toml: sign-off configuration of the block
# ===========================================================================

include = ["signoff/nemours_bc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------
[files]
synth = "build/nemours_bc/1_synth.v"
def   = "build/nemours_bc/final.def"
gds   = "build/nemours_bc/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nemours_bc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nemours_bc_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit ships no model for the 64x256, and its 256x256 model ORs writes.
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout scripts"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The workload run loads the image at the real APB period for this check
[power]
workload = "+test=workload"
