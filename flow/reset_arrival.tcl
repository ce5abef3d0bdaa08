# =============================================================================
# reset_arrival.tcl : reset assertion delay to the output ports
# =============================================================================

# One corner a session, with the corner's extracted wires
foreach library $::env(HMC_LIBS) {
  read_liberty $library
}
read_db $::env(HMC_DB)
read_spef $::env(HMC_SPEF)
set ::clock_tree_built 1
source $::env(HMC_SDC)

set corner   $::env(HMC_CORNER)
set required $::env(HMC_RESET_PORTS)
set resets   {rst_n sens_rst_n}

# The constraints bound the resets to the synchronizers and cut their hold
# paths, which would hide the paths on from there, so both exceptions are
# taken back. The clear and preset arcs of the flip-flops are off by
# default and must be enabled for the assertion to reach their outputs.
unset_path_exceptions -from [get_ports $resets]
set sta_preset_clear_arcs_enabled 1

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

# -----------------------------------------------------------------------------
# Reset and set pins
# -----------------------------------------------------------------------------

set async_pins  [get_pins -quiet {*/RESET_B */SET_B}]
set async_names [dict create]
foreach pin $async_pins {
  dict set async_names [get_full_name $pin] 1
}
if {![llength $async_pins]} {
  puts "FAIL async_pins            no RESET_B or SET_B pin in [file tail $::env(HMC_DB)]"
  exit 1
}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

# {delay flip-flop points} of each output port reached from the fall of a
# reset port, the delay counted from the arrival at that port. The launch
# edge drops out, since sens_clk endpoints are timed against a late clk edge.
proc assertion_paths {reset delay} {
  set found [dict create]
  foreach path_end [find_timing_paths -fall_from [get_ports $reset] -through $::async_pins \
      -to [all_outputs] -path_delay $delay -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    set start  [get_property [lindex $points 0] arrival]
    set flop   ""
    set trace  {}
    foreach point $points {
      set pin  [get_property $point pin]
      set name [get_full_name $pin]
      set time [expr {[get_property $point arrival] - $start}]
      if {[dict exists $::async_names $name]} {
        set flop [string range $name 0 [expr {[string last / $name] - 1}]]
        lappend trace [list $name $time]
      } elseif {[get_property $pin direction] ne "input" || [string first / $name] < 0} {
        lappend trace [list $name $time]
      }
    }
    set port [get_full_name [get_property $path_end endpoint]]
    dict set found $port [list [lindex $trace end 1] $flop $trace]
  }
  return $found
}

foreach reset $resets {
  set longest($reset)  [assertion_paths $reset max]
  set shortest($reset) [assertion_paths $reset min]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "corner $corner: [file tail $::env(HMC_DB)] with [file tail $::env(HMC_SDC)], [file tail $::env(HMC_SPEF)]"
puts "Delay from the fall of a reset port to each output port (ns), through [llength $async_pins] reset and set pins"
puts "of flip-flops, the last of which is named"
puts ""
puts [format "%-18s %-11s %8s %8s   %s" port reset longest shortest "last flip-flop"]
set ports {}
foreach port [all_outputs] {
  lappend ports [get_full_name $port]
}
foreach port [lsort -dictionary $ports] {
  set rows 0
  foreach reset $resets {
    if {![dict exists $longest($reset) $port]} {
      continue
    }
    lassign [dict get $longest($reset) $port] late flop
    set early -
    if {[dict exists $shortest($reset) $port]} {
      set early [format %.3f [lindex [dict get $shortest($reset) $port] 0]]
    }
    puts [format "%-18s %-11s %8.3f %8s   %s" $port $reset $late $early $flop]
    incr rows
  }
  if {!$rows} {
    puts [format "%-18s %-11s %8s %8s" $port - - -]
  }
}

foreach port $required {
  if {![dict exists $longest(rst_n) $port]} {
    continue
  }
  puts ""
  puts "Longest path from rst_n to $port"
  foreach step [lindex [dict get $longest(rst_n) $port] 2] {
    puts [format "  %8.3f  %s" [lindex $step 1] [lindex $step 0]]
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# Every named port must be reached from rst_n at both ends of the delay, and
# no assertion path may take longer than the constraints' crossing bound
puts ""
set worst 0.0
set worst_port ""
foreach port $required {
  if {![llength [get_ports -quiet $port]]} {
    result 0 "port/$port" "no such output port"
    continue
  }
  if {![dict exists $longest(rst_n) $port] || ![dict exists $shortest(rst_n) $port]} {
    result 0 "port/$port" "no assertion path from rst_n"
    continue
  }
  set late  [lindex [dict get $longest(rst_n) $port] 0]
  set early [lindex [dict get $shortest(rst_n) $port] 0]
  result 1 "port/$port" [format "%.3f to %.3f ns after rst_n falls" $early $late]
}
foreach reset $resets {
  dict for {port path} $longest($reset) {
    if {[lindex $path 0] > $worst} {
      set worst [lindex $path 0]
      set worst_port "$reset to $port"
    }
  }
}
result [expr {$worst > 0.0 && $worst <= $crossing_bound}] "bound" \
  [format "longest %.3f ns (%s) against %.1f ns" $worst $worst_port $crossing_bound]

puts "corner $corner: $failed of the checks failed"
if {$failed > 0} {
  exit 1
}
