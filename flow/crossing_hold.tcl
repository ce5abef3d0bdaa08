# =============================================================================
# crossing_hold.tcl : shift-mode slack of the clock domain crossings
# =============================================================================

# One corner a session, with the corner's extracted wires, under the shift
# mode's constraints (HMC_SDC). Each crossing group of the constraints gets
# its endpoint count and its worst hold and setup slack. A group fails where
# a slack is negative, or where the constraints leave it untimed.
foreach library $::env(HMC_LIBS) {
  read_liberty $library
}
read_db $::env(HMC_DB)
read_spef $::env(HMC_SPEF)
set ::clock_tree_built 1
source $::env(HMC_SDC)

set corner $::env(HMC_CORNER)

set groups {
  write_pointer {u_fifo_cap.write_gray* u_fifo_opt.write_gray*}
                {u_fifo_cap.u_write_sync.stage1*/D u_fifo_opt.u_write_sync.stage1*/D}
  read_pointer  {u_fifo_cap.read_gray* u_fifo_opt.read_gray*}
                {u_fifo_cap.u_read_sync.stage1*/D u_fifo_opt.u_read_sync.stage1*/D}
  entries       {u_fifo_cap.entry* u_fifo_opt.entry*}
                clock:clk
  clearing      {u_clear.clearing*}
                {u_block_sync.stage1*/D}
}

# Worst slack and endpoint count of one group, or "cut" where no path of
# the group is timed
proc worst {from to check} {
  set args [list -path_delay $check -from [get_cells $from] -group_path_count 100000 -endpoint_path_count 1]
  if {[string match clock:* $to]} {
    lappend args -to [get_clocks [string range $to 6 end]]
  } else {
    lappend args -to [get_pins $to]
  }
  set ends [find_timing_paths {*}$args]
  set slacks {}
  set detail ""
  set least ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    lappend slacks $slack
    if {$least eq "" || $slack < $least} {
      set least  $slack
      set detail [format "%s to %s, arrival %.3f required %.3f" \
                    [get_property [get_property $path_end startpoint_clock] name] \
                    [get_property [get_property $path_end endpoint_clock] name] \
                    [get_property $path_end arrival] [get_property $path_end required]]
    }
  }
  if {![llength $slacks]} {
    return [list [llength $ends] cut ""]
  }
  return [list [llength $slacks] [format %+.3f $least] $detail]
}

set failed 0
puts "corner $corner, constraints [file tail $::env(HMC_SDC)]"
foreach {name from to} $groups {
  if {![llength [get_cells -quiet $from]]} {
    puts "FAIL $name: no launching cell matches $from"
    incr failed
    continue
  }
  lassign [worst $from $to min] count hold hold_detail
  lassign [worst $from $to max] setup_count setup setup_detail
  if {$count == 0} {
    puts "FAIL $name: no timed path"
    incr failed
    continue
  }
  puts [format "%-14s endpoints %4d  hold %-7s (%s)  setup %-7s" $name $count $hold $hold_detail $setup]
  foreach {check slack} [list hold $hold setup $setup] {
    if {$slack eq "cut"} {
      puts "FAIL $name: $check not timed"
      incr failed
    } elseif {$slack < 0} {
      puts "FAIL $name: $check slack $slack ns"
      incr failed
    }
  }
}
puts "crossing-hold $corner: $failed of the groups failed"
if {$failed} {
  exit 1
}
