# =============================================================================
# pins.tcl : pin segments by port prefix
# =============================================================================

source $::env(HMC_FLOW)/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Pins on the west and east edges lie on Metal3, those on the north and south
# edges on Metal2, whose tracks start at the die origin.
set track_x 0.48

foreach entry $::floorplan(pins) {
  lassign $entry prefix edge from to
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match ${prefix}* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 921 "No port starts with $prefix"
  }

  if {$edge in {left right}} {
    set offset $::floorplan(margin_y)
  } else {
    set offset $::floorplan(margin_x)
  }
  set begin [expr {$offset + $from}]
  set end   [expr {$offset + $to}]

  if {$from == $to} {
    # A single pin, fixed at the given place on the south or north edge
    set x [expr {round($begin / $track_x) * $track_x}]
    set y [expr {$edge eq "bottom" ? 0.0 : $die_uy}]
    place_pin -pin_name [lindex $names 0] -layer Metal2 -location [list $x $y] \
      -force_to_die_boundary
  } else {
    set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  }
  utl::info FLW 922 "[llength $names] pins $prefix* on the $edge edge from $begin to $end um"
}
