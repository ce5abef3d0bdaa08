# =============================================================================
# macro_clock.tcl : early clock branch of the SRAM macros
# =============================================================================

source $::env(HMC_FLOW)/arrival.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# The level may ask for another lead (HMC_MACRO_LEAD)
set lead          0.50
if {[info exists ::env(HMC_MACRO_LEAD)] && $::env(HMC_MACRO_LEAD) ne ""} {
  set lead $::env(HMC_MACRO_LEAD)
}
set tolerance     0.05
set corner        slow
set root_buffer   sg13g2_buf_8
set delay_buffer  sg13g2_buf_2
set most_delays   12

# -----------------------------------------------------------------------------
# Branch from the root
# -----------------------------------------------------------------------------

set sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] eq "NULL"} {
      lappend sinks $iterm
    }
  }
}
if {![llength $sinks]} {
  utl::error FLW 961 "No macro clock pin is free for the macro branch"
}

# The branch starts on the port net, beside the root of the register tree
set clock_port [$block findBTerm clk]
set port_box   [$clock_port getBBox]
set root [odb::dbInst_create $block [$db findMaster $root_buffer] macro_clock_root]
set branch [odb::dbNet_create $block clk_macro]
$branch setSigType CLOCK
[$root findITerm A] connect [$clock_port getNet]
[$root findITerm X] connect $branch
foreach iterm $sinks {
  $iterm connect $branch
}
$root setLocation [$port_box xMin] [expr {[$port_box yMax] + round(20.0 * $dbu)}]
$root setPlacementStatus PLACED
global_connect
detailed_placement

clock_tree_synthesis -clk_nets clk_macro -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)

# -----------------------------------------------------------------------------
# Delay up to the lead
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each delay buffer goes right behind the root of the branch, so the branch
# keeps its own balance
set delays 0
lassign [macro_lead $corner] gap macros registers
while {$gap > $lead + $tolerance && $delays < $most_delays} {
  insert_buffer -net [[$root findITerm X] getNet] -buffer_cell $delay_buffer \
    -buffer_name macro_clock_delay -net_name clk_macro_delay
  incr delays
  detailed_placement
  estimate_parasitics -placement
  lassign [macro_lead $corner] gap macros registers
}

utl::info FLW 963 [format "Macro branch: %d pins at %.3f ns, registers at %.3f ns (%s), lead %.3f ns, %d delay buffers" \
  [llength $sinks] $macros $registers $corner $gap $delays]
