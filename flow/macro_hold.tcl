# =============================================================================
# macro_hold.tcl : flow-only hold uncertainty at the macro clock pins
# =============================================================================

# The SRAM inputs are repaired for hold on estimated wires, which at the fast
# corner read their nets slower than sign-off extracts them, and the SRAMs'
# hold time grows with the sharper slew. Where the level sets
# HMC_MACRO_HOLD_UNCERTAINTY, the macros' clock pins carry that hold
# uncertainty in the flow's constraints in place of the clock's.
set uncertainty $::env(HMC_MACRO_HOLD_UNCERTAINTY)
if {$uncertainty ne ""} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 964 "No macro clock pin for the hold uncertainty"
  }
  set_clock_uncertainty -hold $uncertainty $pins
  puts "macro hold uncertainty $uncertainty ns at [llength $pins] clock pins"
}
