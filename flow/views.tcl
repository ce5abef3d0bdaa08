# =============================================================================
# views.tcl : hand-off views of the final layout
# =============================================================================

# One step a session: the abstract and wires, the constraints of one mode,
# or the timing model of one corner
set views $::env(HMC_VIEWS)
set step  $::env(HMC_STEP)

# Libraries of one corner, or of each named corner
proc read_corner_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach library $::env(HMC_LIBS_[string toupper $corner]) {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $library
      } else {
        read_liberty $library
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Abstract and parasitics
# -----------------------------------------------------------------------------

# The abstract goes out before extraction, which can drop the router's patches
# from the database in memory. The wires are extracted as sign-off extracts
# them. The slow and fast files scale the typical capacitance by the corner's
# factor in their unit, which gives the maximum and minimum RC of sign-off.
if {$step eq "abstract"} {
  read_db $::env(HMC_DB)
  write_abstract_lef -bloat_occupied_layers $views/hmc.lef

  source $::env(HMC_FLOW)/extraction.tcl
  extract_typical $views/hmc_typ.spef
  foreach {corner factor} $::env(HMC_CAP_FACTORS) {
    scale_spef $views/hmc_typ.spef $views/hmc_$corner.spef $factor
  }
}

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------

# Every corner is loaded, so the reference pin of each port budget is the
# register nearest the mean arrival at all of them. The written drivers then
# name the slow library, which is taken out again so that each corner's own
# sg13g2_buf_4 drives the ports, as in sign-off.
if {$step eq "constraints"} {
  set corners $::env(HMC_CORNERS)
  read_corner_libraries $corners
  read_db $::env(HMC_DB)
  foreach corner $corners {
    read_spef -corner $corner $views/hmc_$corner.spef
  }

  set ::clock_tree_built 1
  source $::env(HMC_SDC)
  set constraints $views/hmc_$::env(HMC_MODE).sdc
  write_sdc -digits 4 $constraints

  set file [open $constraints r]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
  set file [open $constraints w]
  puts -nonewline $file $text
  close $file
}

# -----------------------------------------------------------------------------
# Timing model of one corner
# -----------------------------------------------------------------------------

# The model is written from the functional constraints without their
# drivers, because a driving cell on the clock port can count into every arc
# of a model. The arcs then start at the block's own pins.
if {$step eq "model"} {
  set corner $::env(HMC_CORNER)
  read_corner_libraries [list $corner]
  read_db $::env(HMC_DB)

  set source [open $views/hmc_func.sdc r]
  set target [open $::env(HMC_WORK)/func_$corner.sdc w]
  while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell *" $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  read_sdc $::env(HMC_WORK)/func_$corner.sdc
  read_spef $views/hmc_$corner.spef

  write_timing_model -library_name hmc_$corner -cell_name hmc $views/hmc_$corner.lib
}
