# =============================================================================
# rows.tcl : rows cut round the macros
# =============================================================================

source $::env(HMC_FLOW)/floorplan.tcl

# Pieces of row under 14 um would get no taps, so they go
if {![info exists ::floorplan(halo_side)]} {
  cut_rows -halo_width_x $::floorplan(halo) -halo_width_y $::floorplan(halo) \
    -row_min_width $::floorplan(min_row)
  return
}

# A plan with a narrower halo on the edges without signal pins: the rows are
# cut at that halo, and then each row that enters the band along a macro's
# pin edge, out to ::floorplan(halo), loses the part across the macro and
# its side halos. The pin edge is the SRAM's LEF bottom edge, south in R0
# and MY and north in MX and R180.
set side $::floorplan(halo_side)
set pin  $::floorplan(halo)
cut_rows -halo_width_x $side -halo_width_y $side -row_min_width $::floorplan(min_row)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set min_row [expr {round($::floorplan(min_row) * $dbu)}]

set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round($side * $dbu)}]
  set x2 [expr {[$box xMax] + round($side * $dbu)}]
  switch -- [$inst getOrient] {
    R0 - MY {
      lappend bands [list $x1 [expr {[$box yMin] - round($pin * $dbu)}] $x2 [$box yMin]]
    }
    MX - R180 {
      lappend bands [list $x1 [$box yMax] $x2 [expr {[$box yMax] + round($pin * $dbu)}]]
    }
    default {
      utl::error FLW 906 "Macro [$inst getName] in [$inst getOrient] has its pin edge east or west, and the rows are cut only along a south or north pin edge"
    }
  }
}

set cut 0
foreach band $bands {
  lassign $band bx1 by1 bx2 by2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $by1 || [$box yMin] >= $by2 || [$box xMax] <= $bx1 || [$box xMin] >= $bx2} {
      continue
    }
    set site    [$row getSite]
    set step    [$row getSpacing]
    set orient  [$row getOrient]
    set name    [$row getName]
    lassign [$row getOrigin] ox oy
    set count   [$row getSiteCount]
    # Sites west of the band, and the first site east of it
    set west [expr {max(0, ($bx1 - $ox) / $step)}]
    set east [expr {min($count, ($bx2 - $ox + $step - 1) / $step)}]
    odb::dbRow_destroy $row
    incr cut
    if {$west * $step >= $min_row} {
      odb::dbRow_create $block ${name}_w $site $ox $oy $orient HORIZONTAL $west $step
    }
    if {($count - $east) * $step >= $min_row} {
      odb::dbRow_create $block ${name}_e $site [expr {$ox + $east * $step}] $oy $orient HORIZONTAL \
        [expr {$count - $east}] $step
    }
  }
}
utl::info FLW 905 "Rows cut at a $side um side halo, and $cut rows cut along the pin edges out to $pin um"
