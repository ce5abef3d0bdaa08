# =============================================================================
# synth.tcl : gatesyn synthesis of hmc at the slow corner
# =============================================================================

set out     $::env(SYNTH_DIR)
set threads $::env(NUM_CORES)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set macros {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first library sets the units, so the macros come last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech    $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_thread_count $threads

# Scan flip-flops come from the layout flow, after the floorplan
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl*}

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------

# Registers keep their names and their polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Large units keep their borders, so that cells can be counted by unit
set_keep_hierarchy {hmc_ingest hmc_fitter hmc_refresher hmc_evaluator hmc_regs}

read_rtl -top hmc {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Kept for the revision B metal change, and the instantiated clock gates.
# The saturation flag register and the evaluator's slot registers of cycles
# 2 to 6 have no reader in revision A, and the grant and the status write
# strobe keep their nets by name. A level with no metal change to come
# sets SYNTH_ECO_POINTS to 0.
if {$::env(SYNTH_ECO_POINTS)} {
  set_dont_touch [get_cells -hierarchical u_count_sat_keep]
  set_dont_touch [get_nets {start_gnt u_regs/status_wr}]
  set_dont_touch [get_cells u_ingest/count_sat*]
  set_dont_touch [get_cells u_evaluator/fetch_slot*]
}
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# A later synthesis of changed RTL builds the operators as the file of this
# one tells, so that the layout of this netlist can be proved against it
if {[info exists ::env(SYNTH_LIKE)]} {
  synthesize -stages $out/stages -like $::env(SYNTH_LIKE)
} else {
  synthesize -stages $out/stages
}
report_choices > $out/choices.txt

report_results
report_cell_usage > $out/cell_usage.txt
report_estimate   > $out/estimate.txt
write_netlist -flat -paths $out/hmc.v
