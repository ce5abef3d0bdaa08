# =============================================================================
# timing.tcl : placed timing at the slow corner in functional mode
# =============================================================================

foreach library $::env(HMC_SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(HMC_DB)
read_sdc $::env(HMC_SDC)
source $::env(HMC_PLATFORM)/setRC.tcl

# Clocks stay ideal before the tree, and wires come from the placement
estimate_parasitics -placement

puts "Timing of [file tail $::env(HMC_DB)] with [file tail $::env(HMC_SDC)], slow corner"
puts ""
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
puts ""

# Five worst endpoints of each group, then the worst path of each in full
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
