# =============================================================================
# path_groups.tcl : worst setup slack by start and end unit
# =============================================================================

foreach library $::env(HMC_SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(HMC_DB)
read_sdc $::env(HMC_SDC)
source $::env(HMC_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# A unit is the first level of an instance name, or the port for an I/O path
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first . $name] < 0 && [string first / $name] < 0} {
    return "port"
  }
  return [lindex [split $name ./] 0]
}

set worst [dict create]
set count [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 4.0 -sort_by_slack] {
  set key "[unit_of [$path_end startpoint]] -> [unit_of [$path_end endpoint]]"
  set slack [$path_end slack]
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}

puts "Worst setup slack by start and end unit, endpoints within 4 ns of failing"
puts [format "%-44s %9s %9s" "start -> end" "slack ns" "endpoints"]
set keys [lsort -command {apply {{a b} {
  expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}
}}} [dict keys $worst]]
foreach key [lrange $keys 0 9] {
  puts [format "%-44s %9.3f %9d" $key [expr {[dict get $worst $key] * 1e9}] [dict get $count $key]]
}
