# =============================================================================
# pdn.tcl : power grid of hmc
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Strap pitches are a first figure, which the static drop analysis will
# size against the 3% limit on each rail. The rails reach TopMetal1 by stacked
# vias, so the Metal5 straps run along the middle of a row, clear of them.
# Straps wider than 1 um come too close to those vias, and pdngen leaves
# rails unjoined.
set rail_width       0.44
set strap_width      1.00
set strap_pitch      45.36
set strap_offset     20.79
set top_width        2.20
set top_pitch        75.60
set top_offset       18.90

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset $top_offset -extend_to_boundary

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, VDD! only in the lowest 39 to
# 47 um of each macro, so the Metal5 straps over them are close enough that
# every pin is crossed at least twice.
set sram_width       1.80
set sram_pitch       15.12
set sram_offset      5.00

define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -halo 0 \
  -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_width -pitch $sram_pitch \
  -offset $sram_offset

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
