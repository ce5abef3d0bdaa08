# =============================================================================
# arrival.tcl : macro clock arrival against the register mean
# =============================================================================

source /opt/signoff/sdc.tcl

# Clock pins of the macros, as timing pins
proc macro_clock_pins {} {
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
  return $pins
}

# Rising clk arrival at a pin, midway between early and late, at the named
# corner or the only one
proc rise_arrival {pin {corner ""}} {
  set scene {}
  if {$corner ne ""} {
    set scene [list -scene $corner]
  }
  with_output_to_variable text { report_arrival {*}$scene -digits 6 $pin }
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 971 "No clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# {lead macros registers}: how far the macros' mean arrival is ahead of the
# registers' mean, which the port budgets also count from
proc macro_lead {{corner ""}} {
  set pins [macro_clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin $corner]}]
  }
  set macros [expr {$sum / [llength $pins]}]
  set registers [mean_clock_arrival clk $corner]
  list [expr {$registers - $macros}] $macros $registers
}
