# =============================================================================
# timing_extracted.tcl : timing of a saved layout as sign-off extracts it
# =============================================================================

foreach library $::env(HMC_LIBS) {
  read_liberty $library
}
read_db $::env(HMC_DB)

proc lef_cut_resistances {path} {
  set handle [open $path r]
  set layer ""
  set cut 0
  set found {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $handle
  if {![dict size $found]} {
    utl::error FLW 960 "No cut layer resistance in $path"
  }
  return $found
}

proc scale_spef {source_path target_path factor} {
  set source [open $source_path r]
  set target [open $target_path w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit scale]} {
      puts $target "*C_UNIT [expr {$unit * $factor}] $scale"
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    utl::error FLW 961 "No C_UNIT line in $source_path"
  }
}

# The database keeps the via resistance that setRC.tcl gave the flow,
# 2 ohm a cut where the technology LEF gives 20, so the LEF's values are set
# again and setRC.tcl is left out. The corner's capacitance factor of
# maximum or minimum RC goes into the unit of the SPEF.
dict for {layer ohms} [lef_cut_resistances $::env(HMC_TECH_LEF)] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
if {[info exists ::env(HMC_EXTRACTION_SETUP)]} {
  eval $::env(HMC_EXTRACTION_SETUP)
}
set corner  $::env(HMC_CORNER)
set factor  [dict get $::env(HMC_CAP_FACTORS) $corner]
set typical $::env(HMC_SPEF_DIR)/hmc.spef
set spef    $::env(HMC_SPEF_DIR)/hmc_$corner.spef
extract_parasitics -ext_model_file $::env(HMC_PLATFORM)/rcx_patterns.rules
write_spef $typical
scale_spef $typical $spef $factor
read_spef $spef

set ::clock_tree_built 1
source $::env(HMC_SDC)

puts "corner $corner: [file tail $::env(HMC_DB)] with [file tail $::env(HMC_SDC)], extracted wires, capacitance times $factor"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout net} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
