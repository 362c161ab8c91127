#==============================================================================
# cts_options.tcl: laypnr's own options of the tree builder
#==============================================================================
# Without a bound laypnr's builder spends skew on timing, and it copies clock
# gates where that pays, which the equivalence proof would have to follow.
set tree_options [list -max_skew $clock_max_skew -no_gate_clones]

# The repairs from the clock tree on aim at their margins and give no slack
# away: with the placement's setting kept, routing and the ECO stage added
# 1,193 cells more and the layout came to 50,744 placed cells, over 50,000
# (runs/closure.rst, section 9.6).
set_opt_config -spend_slack 0
