# =============================================================================
# path_groups.tcl : worst slack by start and end unit
# =============================================================================

# One corner and one check a session: setup on the placement, or setup or
# hold on the final layout with the corner's extracted wires
foreach library $::env(HMC_LIBS) {
  read_liberty $library
}
read_db $::env(HMC_DB)
set check $::env(HMC_CHECK)
set delay [dict get {setup max hold min} $check]

if {$::env(HMC_WIRES) eq "placement"} {
  read_sdc $::env(HMC_SDC)
  source $::env(HMC_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(HMC_WIRES)
  set ::clock_tree_built 1
  source $::env(HMC_SDC)
}

# A unit is the first level of an instance name, or the port for an I/O path
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first . $name] < 0 && [string first / $name] < 0} {
    return "port"
  }
  return [lindex [split $name ./] 0]
}

set window [dict get {setup 4.0 hold 0.5} $check]
set worst  [dict create]
set count  [dict create]
set ends   {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack] {
  set key "[unit_of [$path_end startpoint]] -> [unit_of [$path_end endpoint]]"
  set slack [$path_end slack]
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  if {[llength $ends] < 10} {
    lappend ends [list [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] $slack]
  }
}
if {![dict size $worst]} {
  utl::error FLW 963 "No $check endpoint within $window ns"
}

puts "Worst $check slack by start and end unit, $::env(HMC_CORNER) corner, endpoints within $window ns"
puts [format "%-44s %9s %9s" "start -> end" "slack ns" "endpoints"]
set keys [lsort -command {apply {{a b} {
  expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}
}}} [dict keys $worst]]
foreach key [lrange $keys 0 9] {
  puts [format "%-44s %9.3f %9d" $key [expr {[dict get $worst $key] * 1e9}] [dict get $count $key]]
}

puts ""
puts "Ten worst $check endpoints"
foreach end $ends {
  lassign $end start endpoint slack
  puts [format "%9.3f  %s -> %s" [expr {$slack * 1e9}] $start $endpoint]
}
