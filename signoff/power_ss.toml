# ===========================================================================
# power_ss.toml: workload power at the SS corner, for the integration notes
# ===========================================================================
include = ["signoff/nemours_bc.toml"]
name = "nemours_bc"

[power]
corner = "SS"
