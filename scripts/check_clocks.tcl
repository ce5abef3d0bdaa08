# =============================================================================
# check_clocks.tcl : clock skew, insertion delay and macro lead
# =============================================================================

# One corner a session, with wires extracted as sign-off extracts them on a
# routed database and estimated ones before routing
foreach library $::env(HMC_LIBS) {
  read_liberty $library
}
read_db $::env(HMC_DB)
if {$::env(HMC_WIRES) eq "extracted"} {
  source $::env(HMC_FLOW)/extraction.tcl
  set spef [file rootname $::env(HMC_SPEF)]_$::env(HMC_CORNER).spef
  extract_typical $::env(HMC_SPEF)
  scale_spef $::env(HMC_SPEF) $spef [dict get $::env(HMC_CAP_FACTORS) $::env(HMC_CORNER)]
  read_spef $spef
} else {
  source $::env(HMC_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(HMC_SDC)
source $::env(HMC_FLOW)/arrival.tcl

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# The register trees are built with a skew bound of 0.15 ns; arrivals at the
# registers may spread by twice that with the gated branches. The macros are
# tapped ahead of the register mean at the slow corner by the level's lead
# (0.5 ns unless HMC_MACRO_LEAD sets it), within 0.2 ns.
set lead_target      0.50
if {[info exists ::env(HMC_MACRO_LEAD)] && $::env(HMC_MACRO_LEAD) ne ""} {
  set lead_target $::env(HMC_MACRO_LEAD)
}
set limit(skew)      0.30
set limit(lead_min)  [expr {$lead_target - 0.20}]
set limit(lead_max)  [expr {$lead_target + 0.20}]
set corner           $::env(HMC_CORNER)

set failed 0
proc result {ok name text} {
  global failed
  if {$ok} {
    puts [format "PASS %-22s %s" $name $text]
  } else {
    puts [format "FAIL %-22s %s" $name $text]
    incr failed
  }
}

# Rising arrival of a clock at a pin, midway between early and late
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "FAIL arrival               no $clock arrival at [get_full_name $pin]"
    exit 1
  }
  expr {($early + $late) / 2}
}

# -----------------------------------------------------------------------------
# Register arrivals by clock
# -----------------------------------------------------------------------------

foreach clock {clk sens_clk} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $master]} {
      continue
    }
    set arrival [clock_arrival $pin $clock]
    lappend arrivals $arrival
    if {$clock eq "clk"} {
      set clk_arrival([string map {\\ {}} [get_full_name $pin]]) $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    result 0 "${clock}_registers" "no register clock pin found"
    continue
  }
  set sorted [lsort -real $arrivals]
  set low    [lindex $sorted 0]
  set high   [lindex $sorted end]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$high - $low}]

  # A clock with no tree arrives at the same time everywhere
  result [expr {$low > 0.0}] "${clock}_insertion" \
    [format "%d pins, insertion %.3f to %.3f ns, mean %.3f ns" [llength $arrivals] $low $high $mean]
  result [expr {$skew <= $limit(skew)}] "${clock}_skew" \
    [format "%.3f ns (limit %.2f)" $skew $limit(skew)]
}

# -----------------------------------------------------------------------------
# Gated branches against the free one
# -----------------------------------------------------------------------------

# Register clock pins that a gate's output reaches through the tree's buffers
# and inverters. A gate further down starts a branch of its own.
proc branch_pins {net} {
  set pins {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst   [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[branch_pins [$output getNet]]
        }
      }
    } elseif {[[$load getMTerm] getName] eq "CLK"} {
      lappend pins "[string map {\\ {}} [$inst getName]]/CLK"
    }
  }
  return $pins
}

set gates 0
set gated 0
set worst 0.0
set empty {}
set means {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  set sum 0.0
  set count 0
  if {$net ne "NULL"} {
    foreach pin [branch_pins $net] {
      if {[info exists clk_arrival($pin)]} {
        set sum [expr {$sum + $clk_arrival($pin)}]
        incr count
        set behind($pin) 1
      }
    }
  }
  if {$count == 0} {
    lappend empty [$inst getName]
    continue
  }
  incr gated $count
  lappend means [list [$inst getName] [expr {$sum / $count}]]
}
set sum 0.0
set free 0
foreach pin [array names clk_arrival] {
  if {![info exists behind($pin)]} {
    set sum [expr {$sum + $clk_arrival($pin)}]
    incr free
  }
}
if {$gates == 0} {
  puts [format "PASS %-22s %s" gated_branches "no clock gate"]
} elseif {$free == 0 || [llength $empty] > 0} {
  result 0 gated_branches "[llength $empty] of $gates gates reach no register ([lrange $empty 0 2]), $free free registers"
} else {
  set free_mean [expr {$sum / $free}]
  set worst_gate ""
  foreach entry $means {
    lassign $entry name mean
    if {abs($mean - $free_mean) >= abs($worst)} {
      set worst [expr {$mean - $free_mean}]
      set worst_gate $name
    }
  }
  result [expr {abs($worst) <= $limit(skew)}] gated_branches \
    [format "%d gates, %d registers behind them, %d free at a mean of %.3f ns, worst branch mean %+.3f ns off (%s, limit %.2f)" \
      $gates $gated $free $free_mean $worst $worst_gate $limit(skew)]
}

# -----------------------------------------------------------------------------
# Macro clock pins against the register mean
# -----------------------------------------------------------------------------

lassign [macro_lead] lead macros registers
set pins [llength [macro_clock_pins]]
if {$corner eq "slow"} {
  result [expr {$pins == 10 && $lead >= $limit(lead_min) && $lead <= $limit(lead_max)}] "macro_lead" \
    [format "%d macro clock pins at %.3f ns, register mean %.3f ns, lead %.3f ns (limits %.2f to %.2f)" \
      $pins $macros $registers $lead $limit(lead_min) $limit(lead_max)]
} else {
  result [expr {$pins == 10 && $lead > 0.0}] "macro_lead" \
    [format "%d macro clock pins at %.3f ns, register mean %.3f ns, lead %.3f ns (ahead)" \
      $pins $macros $registers $lead]
}

puts "corner $corner: $failed of the checks failed"
if {$failed > 0} {
  exit 1
}
