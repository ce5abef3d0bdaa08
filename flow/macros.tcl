# =============================================================================
# macros.tcl : SRAM placement and halos
# =============================================================================

source $::env(HMC_FLOW)/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set halo $::floorplan(halo)

# A plan may give its macros a narrower halo on the three edges without
# signal pins (::floorplan(halo_side)); the pin edge keeps ::floorplan(halo).
# The SRAMs' signal pins lie on the bottom edge of their LEF, so on the south
# edge in R0 and MY and on the north edge in MX and R180.
proc macro_halos {orient} {
  set pin $::floorplan(halo)
  if {![info exists ::floorplan(halo_side)]} {
    return [list $pin $pin $pin $pin]
  }
  set side $::floorplan(halo_side)
  if {$orient in {R0 MY}} {
    return [list $side $pin $side $side]
  }
  return [list $side $side $side $pin]
}

# Macros by instance name; each pattern must find exactly one block
set blocked 0.0
foreach entry $::floorplan(macros) {
  lassign $entry pattern orient x y

  # A turned SRAM stops the flow. Its pins would face east or west, and its
  # Metal4 supply pins would run along the Metal5 straps of the SRAM grid.
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 903 "Macro $pattern in $orient: only R0, MX, MY and R180 are handled, since the halos, row cuts and SRAM grid take its pin edge as south or north"
  }

  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Macro pattern $pattern finds [llength $found] instances"
  }
  set inst [lindex $found 0]
  set name [$inst getName]

  place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM

  # Halo as a hard placement blockage, clipped to the core
  set box [$inst getBBox]
  # Each halo edge: west, south, east, north
  lassign [macro_halos $orient] west south east north
  set x1 [expr {max($core_x, double([$box xMin]) / $dbu - $west)}]
  set y1 [expr {max($core_y, double([$box yMin]) / $dbu - $south)}]
  set x2 [expr {min($core_ux, double([$box xMax]) / $dbu + $east)}]
  set y2 [expr {min($core_uy, double([$box yMax]) / $dbu + $north)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst $name
  set blocked [expr {$blocked + ($x2 - $x1) * ($y2 - $y1)}]

  puts [format "Macro %-28s %-32s %s at %9.3f %9.3f" $name [[$inst getMaster] getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Starting utilization, planned and from the cells as they stand before
# spares. The halos of this plan do not overlap.
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set free [expr {($core_ux - $core_x) * ($core_uy - $core_y) - $blocked}]
utl::info FLW 902 [format "Free core %.0f um2: %.1f%% planned from %.0f um2, %.1f%% now from %.0f um2, target %.0f%%" \
  $free [expr {100 * $::floorplan(cell_area) / $free}] $::floorplan(cell_area) \
  [expr {100 * $cells / $free}] $cells [expr {100 * $::floorplan(target)}]]
