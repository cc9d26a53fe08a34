# ==============================================================================
# post_cts.tcl : port budgets re-read on the built clock tree
# ==============================================================================
# The port delays are taken at the mean register arrival, which exists only
# once the tree is built. The flow unsets SDC_FILE by this step, so the path
# comes from SPR_SDC_FILE.

set ::clock_tree_built 1
read_sdc $::env(SPR_SDC_FILE)

repair_timing_helper
detailed_placement
