# ===========================================================================
# power_ff.toml: workload power at the FF corner, for the integration notes
# ===========================================================================
include = ["signoff/nemours_bc.toml"]
name = "nemours_bc"

[power]
corner = "FF"
