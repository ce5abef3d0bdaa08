# =============================================================================
# cts_post.tcl : constraints read again on the built clock tree
# =============================================================================

# Port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
source $::env(HMC_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
