#==============================================================================
# cts_options.tcl: laypnr's own options of the tree builder
#==============================================================================
# Without a bound laypnr's builder spends skew on timing, and it copies clock
# gates where that pays, which the equivalence proof would have to follow.
set tree_options [list -max_skew $clock_max_skew -no_gate_clones]
