# =============================================================================
# extraction.tcl : wires extracted as sign-off extracts them
# =============================================================================

# Resistance of each cut layer in the technology LEF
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

# A copy of a SPEF file whose capacitance unit is scaled by a factor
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

# The typical wires of the layout in memory into a SPEF file. The database
# keeps the via resistance that setRC.tcl gave the flow, 2 ohm a cut where
# the technology LEF gives 20, so the LEF's values are set again first.
proc extract_typical {path} {
  dict for {layer ohms} [lef_cut_resistances $::env(HMC_TECH_LEF)] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {$::env(HMC_EXTRACTION_SETUP) ne ""} {
    eval $::env(HMC_EXTRACTION_SETUP)
  }
  extract_parasitics -ext_model_file $::env(HMC_PLATFORM)/rcx_patterns.rules
  write_spef $path
}
