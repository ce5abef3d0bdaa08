# =============================================================================
# report.tcl : timing of a saved stage at one corner
# =============================================================================

# One corner a session, as sign-off times them
foreach library $::env(HMC_LIBS) {
  read_liberty $library
}
read_db $::env(HMC_DB)

# Wires from the placement, the global routes or extraction. Extracted wires
# are typical, and the corner's file carries the capacitance factor of
# maximum or minimum RC in its unit, as sign-off times them.
set corner $::env(HMC_CORNER)
switch $::env(HMC_WIRES) {
  placement {
    source $::env(HMC_PLATFORM)/setRC.tcl
    estimate_parasitics -placement
    set wires "placement wires"
  }
  global {
    source $::env(HMC_PLATFORM)/setRC.tcl
    estimate_parasitics -global_routing
    set wires "global-route wires"
  }
  extracted {
    source $::env(HMC_FLOW)/extraction.tcl
    set factor [dict get $::env(HMC_CAP_FACTORS) $corner]
    set spef   [file rootname $::env(HMC_SPEF)]_$corner.spef
    extract_typical $::env(HMC_SPEF)
    scale_spef $::env(HMC_SPEF) $spef $factor
    read_spef $spef
    set wires "extracted wires, capacitance times $factor"
  }
  default {
    utl::error FLW 962 "Unknown wires $::env(HMC_WIRES)"
  }
}

set ::clock_tree_built 1
source $::env(HMC_SDC)
source $::env(HMC_FLOW)/arrival.tcl

puts "corner $corner: [file tail $::env(HMC_DB)] with [file tail $::env(HMC_SDC)], $wires"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

lassign [macro_lead] lead macros registers
puts [format "clock arrival clk registers %.3f, macros %.3f, lead %.3f; sens_clk registers %.3f" \
  $registers $macros $lead [mean_clock_arrival sens_clk]]
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators

# -----------------------------------------------------------------------------
# Macro inputs
# -----------------------------------------------------------------------------

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay min -to $macro_pins -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -to $macro_pins -group_path_count 3 -endpoint_path_count 1 -format end -digits 3

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
