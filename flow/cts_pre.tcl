# =============================================================================
# cts_pre.tcl : macro clock pins taken off the register tree
# =============================================================================

# The macros get their own branch after the tree is built, so that their
# clock arrives ahead of the registers (flow/macro_clock.tcl).
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr detached
    }
  }
}
utl::info FLW 951 "Took $detached macro clock pins off the register tree"
