# =============================================================================
# rows.tcl : rows cut round the macros
# =============================================================================

source $::env(HMC_FLOW)/floorplan.tcl

# Pieces of row under 14 um would get no taps, so they go
cut_rows -halo_width_x $::floorplan(halo) -halo_width_y $::floorplan(halo) \
  -row_min_width $::floorplan(min_row)
