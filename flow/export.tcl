# =============================================================================
# export.tcl : DEF and netlist of a saved stage
# =============================================================================

read_db $::env(HMC_DB)
write_def $::env(HMC_DEF)
if {[info exists ::env(HMC_NETLIST)]} {
  write_verilog $::env(HMC_NETLIST)
}
