# =============================================================================
# cts_post.tcl : macro branch, constraints and repair on the built tree
# =============================================================================

source $::env(HMC_FLOW)/macro_clock.tcl

# Port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
source $::env(HMC_SDC)
source $::env(HMC_FLOW)/macro_hold.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
