# ===========================================================================
# nemours_bc.toml: sign-off configuration of the block
# ===========================================================================

include = ["signoff/nemours_bc.limits.toml", "signoff/power_sources.toml", "signoff/nemours_bc_common.toml"]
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
# Power
# ---------------------------------------------------------------------------
# The workload run loads the image at the real APB period for this check
[power]
workload = "+test=workload"
