# =============================================================================
# check_views.tcl : hand-off views read back and compared
# =============================================================================

# One check a session: the abstract, one timing model, the wires, one mode's
# constraints at one corner, or the models' clock-to-output side by side
set views $::env(HMC_VIEWS)
set work  $::env(HMC_WORK)
set check $::env(HMC_CHECK)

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

# Bits of the netlist's ports, as a dictionary of name and direction
proc netlist_ports {netlist} {
  set ports {}
  set file [open $netlist r]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      continue
    }
    if {$high eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  close $file
  return $ports
}

# Names that one list has and the other lacks, or that differ in direction
proc compare_ports {expected found} {
  set faults {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend faults "$name missing"
    } elseif {[dict get $found $name] ne $direction} {
      lappend faults "$name [dict get $found $name], not $direction"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend faults "$name not in the netlist"
    }
  }
  return $faults
}

# The first few faults, for a result line
proc summary {faults} {
  if {[llength $faults] == 0} {
    return ""
  }
  set text "; [join [lrange $faults 0 4] {, }]"
  if {[llength $faults] > 5} {
    append text " and [expr {[llength $faults] - 5}] more"
  }
  return $text
}

set ports   [netlist_ports $views/hmc.v]
set signals [dict size $ports]
set outputs [dict size [dict filter $ports value output]]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {$check eq "abstract"} {
  read_db $::env(HMC_DB)
  read_lef -library $views/hmc.lef
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster hmc]
  set die    [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]

  result [expr {$signals == 209}] "netlist_ports" "$signals signal ports in hmc.v"

  set width  [expr {double([$master getWidth]) / $micron}]
  set height [expr {double([$master getHeight]) / $micron}]
  result [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] "lef_size" \
    [format "%.2f x %.2f um, die %.2f x %.2f um" $width $height \
      [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]

  # Each signal pin must have the direction of the netlist, and the layer
  # and box of the block's own pin
  set found   {}
  set misfits {}
  set supply  {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply $name [list [$mterm getSigType] $boxes]
      continue
    }
    dict set found $name [string tolower [$mterm getIoType]]

    set placed {}
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $boxes] == 0 || [lsort $boxes] ne [lsort $placed]} {
      lappend misfits $name
    }
  }
  set faults [compare_ports $ports $found]
  result [expr {[llength $faults] == 0}] "lef_pins" \
    "[dict size $found] signal pins against $signals ports[summary $faults]"
  result [expr {[llength $misfits] == 0}] "lef_pin_shapes" \
    "[expr {[dict size $found] - [llength $misfits]}] of [dict size $found] pins on the layer and box of the layout[summary $misfits]"

  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $supply $name]} {
      result 0 "lef_[string tolower $name]" "no pin $name"
      continue
    }
    lassign [dict get $supply $name] type boxes
    set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    result [expr {$type eq $use && $layers eq "TopMetal1" && [llength $boxes] > 0}] "lef_[string tolower $name]" \
      "$type, [llength $boxes] shapes on [join $layers {, }]"
  }

  # TopMetal2 is left to the chip
  set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  set wanted  {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  result [expr {[lsort $wanted] eq $blocked}] "lef_obstructions" "on [join $blocked {, }]"
}

# -----------------------------------------------------------------------------
# Timing model of one corner
# -----------------------------------------------------------------------------

# The model is read alone and timed as the only cell of a wrapper, with
# each output loaded as the constraints load it
if {$check eq "model"} {
  set corner  $::env(HMC_CORNER)
  set library hmc_$corner
  read_liberty $views/hmc_$corner.lib

  set found {}
  foreach pin [get_lib_pins -quiet $library/hmc/*] {
    dict set found [get_property $pin name] [get_property $pin direction]
  }
  set faults [compare_ports $ports $found]
  result [expr {$signals == 209 && [llength $faults] == 0}] "${corner}_ports" \
    "[dict size $found] ports against $signals in the netlist[summary $faults]"

  set widths {}
  dict for {name direction} $found {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set high [expr {[dict exists $widths $base] ? max($bit, [lindex [dict get $widths $base] 1]) : $bit}]
      dict set widths $base [list $direction $high]
    } else {
      dict set widths $name [list $direction ""]
    }
  }
  set file [open $work/wrapper_$corner.v w]
  puts $file "module hmc_wrapper ([join [dict keys $widths] {, }]);"
  dict for {name shape} $widths {
    lassign $shape direction high
    if {$high eq ""} {
      puts $file "  $direction $name;"
    } else {
      puts $file "  $direction \[$high:0\] $name;"
    }
  }
  puts $file "  hmc u_hmc ([join [lmap name [dict keys $widths] {string cat ".$name" "($name)"}] {, }]);"
  puts $file "endmodule"
  close $file

  read_verilog $work/wrapper_$corner.v
  link_design hmc_wrapper
  create_clock -name clk      -period 8.333 [get_ports clk]
  create_clock -name sens_clk -period 40.0  [get_ports sens_clk]
  set_propagated_clock [all_clocks]
  set_input_transition 0.1 [all_inputs]
  set_load 0.020 [all_outputs]

  set file [open $work/clock_to_output_$corner.txt w]
  set missing {}
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set rise [get_property $port arrival_max_rise]
    set fall [get_property $port arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || max(abs($rise), abs($fall)) > 1e3} {
      lappend missing $name
      continue
    }
    puts $file [format "%s %.4f" $name [expr {max($rise, $fall)}]]
  }
  close $file
  set timed [expr {[llength [get_ports -filter "direction == output" *]] - [llength $missing]}]
  result [expr {$timed == $outputs && [llength $missing] == 0}] "${corner}_clock_to_output" \
    "arcs to $timed of $outputs outputs[summary $missing]"
}

# -----------------------------------------------------------------------------
# Clock-to-output of the three models
# -----------------------------------------------------------------------------

if {$check eq "compare"} {
  foreach corner {slow typ fast} {
    set file [open $work/clock_to_output_$corner.txt r]
    foreach {name value} [read $file] {
      dict set delay($corner) $name $value
    }
    close $file
  }

  # A few outputs of each interface
  set shown {
    clk      corr_valid
    clk      corr_data[0]
    clk      corr_data[63]
    clk      shot_ready
    clk      scan_out[0]
    sens_clk sens_cap_ready
    sens_clk sens_opt_ready
    sens_clk scan_out[7]
  }
  puts [format "arc  %-30s %8s %8s %8s" "clock to output (ns)" slow typ fast]
  foreach {clock name} $shown {
    puts [format "arc  %-30s %8.3f %8.3f %8.3f" "$clock -> $name" \
      [dict get $delay(slow) $name] [dict get $delay(typ) $name] [dict get $delay(fast) $name]]
  }

  set faults {}
  dict for {name slow} $delay(slow) {
    if {![dict exists $delay(fast) $name]} {
      lappend faults "$name missing at fast"
      continue
    }
    set fast [dict get $delay(fast) $name]
    if {$fast >= $slow} {
      lappend faults [format "%s %.3f >= %.3f" $name $fast $slow]
    }
  }
  set slowest [tcl::mathfunc::max {*}[dict values $delay(slow)]]
  set fastest [tcl::mathfunc::max {*}[dict values $delay(fast)]]
  result [expr {[llength $faults] == 0 && [dict size $delay(slow)] == $outputs}] "fast_below_slow" \
    [format "%d outputs, longest %.3f ns slow, %.3f ns fast%s" \
      [dict size $delay(slow)] $slowest $fastest [summary $faults]]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Every net with a driver and a load needs its own entry in each file,
# because the timer fills a net that a file lacks by itself
if {$check eq "spef"} {
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(HMC_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(HMC_DB)

  set block  [ord::get_db_block]
  set wanted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set wanted [string map {\\ {}} [$net getName]] 1
    }
  }

  foreach corner $corners {
    set names  {}
    set nets   {}
    set file [open $views/hmc_$corner.spef r]
    while {[gets $file line] >= 0} {
      if {[string index $line 0] ne "*"} {
        continue
      }
      if {[regexp {^\*D_NET (\S+) } $line -> name]} {
        if {[dict exists $names $name]} {
          set name [dict get $names $name]
        }
        dict set nets [string map {\\ {}} $name] 1
      } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        dict set names $index $name
      }
    }
    close $file
    set missing [lmap name [dict keys $wanted] {expr {[dict exists $nets $name] ? [continue] : $name}}]
    result [expr {[llength $missing] == 0}] "spef_${corner}_nets" \
      "[dict size $nets] nets, [llength $missing] of [dict size $wanted] loaded nets missing[summary $missing]"
  }

  foreach corner $corners {
    read_spef -corner $corner $views/hmc_$corner.spef
  }

  # Each corner's wires carry the typical capacitance times its factor
  set factors [dict merge {typ 1.0} $::env(HMC_CAP_FACTORS)]
  set typical [[get_nets clk] wire_capacitance [sta::find_corner typ] max]
  set scales  {}
  set scaled  [expr {$typical > 0}]
  foreach corner $corners {
    set scale [expr {[[get_nets clk] wire_capacitance [sta::find_corner $corner] max] / $typical}]
    lappend scales [format "%s %.3f" $corner $scale]
    if {abs($scale - [dict get $factors $corner]) > 0.001} {
      set scaled 0
    }
  }
  result $scaled "spef_corners" \
    "clk wire capacitance [sta::format_capacitance $typical 4] pF typical, by corner [join $scales {, }]"
}

# -----------------------------------------------------------------------------
# Constraints of one mode at one corner
# -----------------------------------------------------------------------------

if {$check eq "sdc"} {
  set corner $::env(HMC_CORNER)
  set mode   $::env(HMC_MODE)
  foreach library $::env(HMC_LIBS_[string toupper $corner]) {
    read_liberty $library
  }
  read_db $::env(HMC_DB)
  read_sdc $views/hmc_$mode.sdc
  read_spef $views/hmc_$corner.spef

  # Both must be met, as at sign-off
  with_output_to_variable text { report_worst_slack -max -digits 4 }
  regexp {worst slack max (\S+)} $text -> setup
  with_output_to_variable text { report_worst_slack -min -digits 4 }
  regexp {worst slack min (\S+)} $text -> hold
  result [expr {$setup >= 0 && $hold >= 0}] "${mode}_${corner}" \
    [format "setup %+.3f ns, hold %+.3f ns" $setup $hold]
}

puts "$check: $failed of the checks failed"
if {$failed > 0} {
  exit 1
}
