# =============================================================================
# place_post.tcl : spares and scan chains after global placement
# =============================================================================

source $::env(HMC_FLOW)/spares.tcl
source $::env(HMC_FLOW)/scan_stitch.tcl
