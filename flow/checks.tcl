# =============================================================================
# checks.tcl : constraint, placement and supply checks of a saved stage
# =============================================================================

foreach library $::env(HMC_SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(HMC_DB)
read_sdc $::env(HMC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name ok detail} {
  upvar failed failed
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set endpoints [lsearch -all -inline -regexp [split $text "\n"] {^\s+\S}]
verdict unconstrained [expr {[llength $endpoints] == 0}] "[llength $endpoints] endpoints [lrange $endpoints 0 4]"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set result [catch { check_placement -verbose } message]
verdict placement [expr {$result == 0}] [string range $message 0 200]

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || ![$inst isFixed]} {
    lappend outside [$inst getName]
  }
}
verdict macros_in_core [expr {[llength $outside] == 0}] "[llength $macros] macros, outside or loose: $outside"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
verdict macro_overlap [expr {[llength $overlaps] == 0}] "overlapping pairs: $overlaps"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $loose] == 0}] "[llength $loose] unconnected [lrange $loose 0 4]"

foreach net {VDD VSS} {
  set result [catch { check_power_grid -net $net } message]
  verdict grid_$net [expr {$result == 0}] [string range $message 0 200]
}

puts "$failed of the checks failed"
if {$failed} {
  exit 1
}
