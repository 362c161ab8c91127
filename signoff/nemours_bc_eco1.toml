# ===========================================================================
# nemours_bc_eco1.toml: sign-off of ECO 1 (release 1.4.1), a metal-only
# change on the routed layout of release 1.4
# ===========================================================================

include = ["signoff/nemours_bc.limits.toml", "signoff/power_sources.toml", "signoff/nemours_bc_common.toml"]
design = "eco/eco1/design.json"
patience = 3

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------
# synth is the patched RTL's netlist, from which the patch was taken
[files]
synth = "build/eco1/1_synth.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The workload run loads the image at the real APB period, with ECO 1's
# vectors
[power]
workload = "+test=workload +cases=eco/eco1/cases/"

# ---------------------------------------------------------------------------
# Base layers, clock tree and boundary of release 1.4
# ---------------------------------------------------------------------------
[frozen]
start  = "build/nemours_bc/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "ECO 1 rewires spare cells of release 1.4 in metal only"
