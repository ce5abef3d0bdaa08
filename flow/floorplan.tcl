# =============================================================================
# floorplan.tcl : outline and kept registers of each level
# =============================================================================

# The level's own figures: sizing, macro places and pin segments
source $::env(HMC_PLAN)

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set die_width  [expr {$::floorplan(core_width) + 2 * $::floorplan(margin_x)}]
set die_height [expr {$::floorplan(core_height) + 2 * $::floorplan(margin_y)}]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::floorplan(margin_x) $::floorplan(margin_y) \
  [expr {$::floorplan(margin_x) + $::floorplan(core_width)}] \
  [expr {$::floorplan(margin_y) + $::floorplan(core_height)}]]
