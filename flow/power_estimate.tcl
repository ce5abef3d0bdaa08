# =============================================================================
# power_estimate.tcl : power of a layout with simulated activity
# =============================================================================

foreach name {HMC_DB HMC_SDC HMC_ACTIVITY} {
  if {![file isfile $::env($name)]} {
    utl::error FLW 980 "No file '$::env($name)' for $name"
  }
}
foreach library $::env(HMC_LIBS) {
  if {![file isfile $library]} {
    utl::error FLW 980 "No Liberty file '$library'"
  }
  read_liberty $library
}
read_db $::env(HMC_DB)

# -----------------------------------------------------------------------------
# Wires
# -----------------------------------------------------------------------------

# Typical extraction, or the flow's estimates from the placement or the
# global routes
source $::env(HMC_PLATFORM)/setRC.tcl
switch $::env(HMC_WIRES) {
  placement {
    estimate_parasitics -placement
    set wires "placement wires"
  }
  global {
    estimate_parasitics -global_routing
    set wires "global-route wires"
  }
  extracted {
    if {![file isfile $::env(HMC_SPEF)]} {
      utl::error FLW 980 "No file '$::env(HMC_SPEF)' for HMC_SPEF"
    }
    read_spef $::env(HMC_SPEF)
    set wires "extracted wires ([file tail $::env(HMC_SPEF)])"
  }
  default {
    utl::error FLW 981 "Unknown wires $::env(HMC_WIRES)"
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc is_register {inst} {
  set cell [get_property $inst liberty_cell]
  return [expr {$cell ne "NULL" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]
                && ![get_property $cell is_memory] && ![get_property $cell is_macro]}]
}

# The clocks are propagated once clk reaches no flip-flop directly
set direct 0
foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
  incr direct [is_register [get_cells -of_objects $load]]
}
set ::clock_tree_built [expr {$direct == 0}]
source $::env(HMC_SDC)

# -----------------------------------------------------------------------------
# Activity of the dump
# -----------------------------------------------------------------------------

source $::env(HMC_ACTIVITY)
if {![array exists activity] || ![array size activity]} {
  utl::error FLW 982 "No activity array in $::env(HMC_ACTIVITY)"
}

# The file holds transitions per second, set_power_activity takes them per ns
proc put_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}

proc origin {pin} {
  return [lindex [get_property $pin activity] 2]
}

# Every query of an activity after a change propagates them all again, so
# the pins are chosen first and annotated together
set outputs {}
foreach pin [all_registers -edge_triggered -output_pins] {
  set inst [get_cells -of_objects $pin]
  if {[is_register $inst] && [llength [get_nets -quiet -of_objects $pin]]} {
    lappend outputs $pin
  }
}

proc choose {pin values} {
  lappend ::drivers $pin $values
  set ::chosen([plain $pin]) $values
}

# Driver of each net that the dump names, unless it is in a clock network
set drivers {}
foreach net [get_nets *] {
  set name [plain $net]
  if {![info exists activity($name)]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[origin $pin] ne "clock"} {
      choose $pin $activity($name)
    }
  }
}
set by_net [expr {[llength $drivers] / 2}]

# A flip-flop whose output net was renamed by buffering or repair is found
# by its register name, the instance name without the cell suffix
# (u_regs.k_focus[7]$_DFFE_PN0P_)
set by_register 0
foreach pin $outputs {
  if {[info exists chosen([plain $pin])]} {
    continue
  }
  regsub {\$_\w+$} [plain [get_cells -of_objects $pin]] {} register
  if {[info exists activity($register)]} {
    lassign $activity($register) density duty
    if {[string match *_N [get_property $pin lib_pin_name]]} {
      set duty [expr {1.0 - $duty}]
    }
    choose $pin [list $density $duty]
    incr by_register
  }
}

# SRAM outputs by the ports of their simulation models
set by_macro 0
foreach inst [get_cells *] {
  if {![get_property $inst is_memory] && ![get_property $inst is_macro]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set name "[plain $inst].[get_property $pin lib_pin_name]"
    if {![info exists chosen([plain $pin])] && [info exists activity($name)]} {
      choose $pin $activity($name)
      incr by_macro
    }
  }
}

# Without cell delays the D input of a flip-flop settles on its next state
# once a cycle, so it toggles exactly as often as the output. Each D net
# that the dump does not name takes its flip-flop's output activity.
set from_output {}
foreach pin $outputs {
  if {[get_property $pin lib_pin_name] ne "Q" || ![info exists chosen([plain $pin])]} {
    continue
  }
  set data [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == D"]
  set net [get_nets -quiet -of_objects $data]
  if {![llength $net]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![info exists chosen([plain $driver])] && [origin $driver] ni {clock constant}} {
      set chosen([plain $driver]) $chosen([plain $pin])
      lappend from_output $driver $chosen([plain $pin])
    }
  }
}
foreach {pin values} $drivers {
  put_activity $pin {*}$values
}
set by_data [expr {[llength $from_output] / 2}]
foreach {pin values} $from_output {
  put_activity $pin {*}$values
}

set ports 0
foreach port [all_inputs -no_clocks] {
  set name [plain $port]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr ports
  }
}

# -----------------------------------------------------------------------------
# Gated clocks
# -----------------------------------------------------------------------------

# Each gate's output takes the dump's gated clock, and so does every buffer
# and inverter of its branch. Left alone, the timer would fill them from the
# clock or from a guess through the gate's latch.
proc follow_branch {pin density duty} {
  set count 0
  set pending [list $pin $duty]
  while {[llength $pending]} {
    set pending [lassign $pending driver high]
    put_activity $driver $density $high
    incr count
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      if {[get_property $inst is_buffer]} {
        set next $high
      } elseif {[get_property $inst is_inverter]} {
        set next [expr {1.0 - $high}]
      } else {
        continue
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend pending $output $next
      }
    }
  }
  return $count
}

set gates 0
set branch_pins 0
foreach inst [get_cells *] {
  if {![get_property $inst is_clock_gate]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set name "[plain $inst].[get_property $pin lib_pin_name]"
    if {![info exists activity($name)]} {
      utl::error FLW 983 "No activity for the clock gate output $name"
    }
    incr branch_pins [follow_branch $pin {*}$activity($name)]
  }
  incr gates
}

# -----------------------------------------------------------------------------
# Propagated activity
# -----------------------------------------------------------------------------

# The timer spreads activity through the logic as if the inputs of a gate
# switched at separate times, which gives the nets of the multipliers and
# adders several transitions a cycle. Without cell delays no net changes
# more than once a period of the fastest clock, so that is the ceiling.
set period {}
foreach clock [all_clocks] {
  lappend period [get_property $clock period]
}
set ceiling [expr {1.0 / [tcl::mathfunc::min {*}$period]}]
set capped {}
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    lassign [get_property $pin activity] density duty source
    if {$source eq "propagated" && $density * 1e-9 > $ceiling} {
      lappend capped $pin $duty
    }
  }
}
foreach {pin duty} $capped {
  set_power_activity -pins $pin -density $ceiling -duty $duty
}

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

if {![llength $outputs]} {
  utl::error FLW 984 "No flip-flop outputs in $::env(HMC_DB)"
}
set annotated 0
set missing {}
foreach pin $outputs {
  if {[origin $pin] eq "user"} {
    incr annotated
  } else {
    lappend missing [plain $pin]
  }
}
set share [expr {100.0 * $annotated / [llength $outputs]}]

puts "estimate: [file tail $::env(HMC_DB)] with [file tail $::env(HMC_SDC)], $wires, clock tree\
  [expr {$::clock_tree_built ? "present" : "absent (ideal clocks)"}]"
puts "activity: [file tail $::env(HMC_ACTIVITY)], window $activity_window_ns ns, [array size activity] names"
puts [format "annotated: %d input ports, %d drivers of named nets, %d flip-flops by register name" \
  $ports $by_net $by_register]
puts [format "annotated: %d SRAM outputs, %d D-input drivers from their flip-flops" $by_macro $by_data]
puts [format "annotated: %d clock gates, %d pins on their branches" $gates $branch_pins]
puts [format "capped: %d propagated outputs at %.4g transitions per ns" [expr {[llength $capped] / 2}] $ceiling]
puts [format "flip-flop outputs annotated %d of %d (%.1f%%, at least 95%%)" $annotated [llength $outputs] $share]
foreach name [lrange [lsort -dictionary $missing] 0 9] {
  puts "  not annotated: $name"
}
if {$share < 95.0} {
  utl::error FLW 985 [format "Only %.1f%% of the flip-flop outputs are annotated" $share]
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

report_power -digits 4

# A clock net driven by a port has no driving cell, so its switching power
# is in no group. It is shown apart, because before the tree is built it
# stands for much of the tree's own power.
set handle [open [lindex $::env(HMC_LIBS) 0]]
regexp {nom_voltage\s*:\s*([0-9.]+)} [read $handle 100000] -> supply
close $handle
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {![llength $net]} {
      continue
    }
    set load [sta::Net_capacitance $net [sta::cmd_scene] max]
    set density [lindex [get_property $source activity] 0]
    puts [format "clock port %-8s %7.3f pF, %6.3f mW switching, in no group" [plain $source] \
      [expr {$load * 1e12}] [expr {0.5 * $load * $supply * $supply * $density * 1e3}]]
  }
}

# Groups as the timer forms them: a cell with an output in a clock network,
# a register, a macro, or the rest
set groups {
  "clock network" Clock
  registers       Sequential
  combinational   Combinational
  macros          Macro
  total           Total
}
close [file tempfile json]
report_power -format json -digits 6 > $json
set handle [open $json]
set text [read $handle]
close $handle
file delete $json

puts ""
puts [format "%-16s %10s %10s %10s %10s" group internal switching leakage total]
set number {([-+0-9.eE]+)}
dict for {label key} $groups {
  set pattern "\"$key\":\\s*.\\s*\"internal\":\\s*$number,\\s*\"switching\":\\s*$number,"
  append pattern "\\s*\"leakage\":\\s*$number,\\s*\"total\":\\s*$number"
  if {![regexp $pattern $text -> internal switching leakage total]} {
    utl::error FLW 986 "No $key group in the power report"
  }
  puts [format "%-16s %10.3f %10.3f %10.4f %10.3f  mW" $label [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts [format "estimate total_mw %.3f" [expr {$total * 1e3}]]
