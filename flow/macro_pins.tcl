# =============================================================================
# macro_pins.tcl : setup slack at the SRAM pins
# =============================================================================

foreach library $::env(HMC_LIBS) {
  read_liberty $library
}
read_db $::env(HMC_DB)
read_spef $::env(HMC_SPEF)
set ::clock_tree_built 1
source $::env(HMC_SDC)
source $::env(HMC_FLOW)/arrival.tcl

lassign [macro_lead] lead macros registers
puts [format "lead %.3f ns, macros %.3f ns, registers %.3f ns" $lead $macros $registers]
report_worst_slack -max -digits 3

# -----------------------------------------------------------------------------
# Worst and best slack of each pin class
# -----------------------------------------------------------------------------

# Pins tied to a constant have no path, and are listed as tied
proc tied {inst class} {
  set block [ord::get_db_block]
  foreach iterm [[$block findInst $inst] getITerms] {
    if {![string match $class [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driven 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {!$driven} {
      return 0
    }
  }
  return 1
}

set classes {A_ADDR* A_WEN A_MEN A_REN A_BM* A_DIN* B_ADDR* B_REN B_MEN}
set missing 0
set instances {}
foreach cell [get_cells -hierarchical *u_macro] {
  lappend instances [get_full_name $cell]
}
foreach inst [lsort $instances] {
  foreach class $classes {
    set pins [get_pins -quiet $inst/$class]
    if {![llength $pins]} {
      continue
    }
    set slacks {}
    foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack] {
      lappend slacks [get_property $path_end slack]
    }
    if {![llength $slacks] && [tied $inst $class]} {
      puts [format "pins %-28s %-7s tied" $inst $class]
      continue
    }
    if {![llength $slacks]} {
      puts [format "pins %-28s %-7s no timed path" $inst $class]
      incr missing
      continue
    }
    set slacks [lsort -real $slacks]
    puts [format "pins %-28s %-7s %3d  worst %+.3f  best %+.3f" $inst $class [llength $slacks] \
      [lindex $slacks 0] [lindex $slacks end]]
  }
}

# -----------------------------------------------------------------------------
# Worst read and write paths with the clocks expanded
# -----------------------------------------------------------------------------

puts "path 2P read"
report_checks -through [get_pins {u_patch_hi.u_macro/B_DOUT* u_patch_lo.u_macro/B_DOUT*}] -path_delay max \
  -format full_clock_expanded -digits 3
puts "path 1P 512x32 read"
report_checks -through [get_pins {u_ingest.u_acc0.u_macro/A_DOUT* u_ingest.u_acc1.u_macro/A_DOUT*}] \
  -path_delay max -format full_clock_expanded -digits 3
puts "path accumulator write data"
report_checks -to [get_pins {u_ingest.u_acc0.u_macro/A_DIN* u_ingest.u_acc1.u_macro/A_DIN*}] -path_delay max \
  -format full_clock_expanded -digits 3

# An SRAM input without a timed path is an error of the constraints
if {$missing > 0} {
  puts "macro-pins: $missing pin classes without a timed path"
  exit 1
}
puts "macro-pins: every pin class timed"
