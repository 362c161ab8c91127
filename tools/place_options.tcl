#==============================================================================
# place_options.tcl: laypnr's own settings for global placement
#==============================================================================
# Timing-driven placement and the setup repairs up to detailed placement give
# the slack beyond their target to area and power. With release 1.4's skew
# bound of 20 ps the tree built on that placement had 810 buffers against
# 949, and power at TT on the workload fell from 53.04 to 52.74 mW
# (runs/closure.rst, section 9.6). The setting is stored in the design;
# cts_options.tcl ends it before the clock tree's repairs.
set_opt_config -spend_slack 1
