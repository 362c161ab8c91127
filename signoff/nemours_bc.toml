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

# ---------------------------------------------------------------------------
# Boundary of release 1.4
# ---------------------------------------------------------------------------
# The chip's top level takes release 1.5 in place of release 1.4 unchanged.
# The start is release 1.4's final DEF, rebuilt from its commit by make.
[frozen]
start  = "build/releases/1.4/build/nemours_bc/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 keeps release 1.4's outline, pins and pin order, so that the top level is unchanged"
