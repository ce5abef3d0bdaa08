# =============================================================================
# eco.tcl : revision B metal-only changes on spare cells
# =============================================================================

foreach library $::env(HMC_LIBS) {
  read_liberty $library
}
read_db $::env(HMC_DB)
source $::env(HMC_PLATFORM)/setRC.tcl
set ::clock_tree_built 1
source $::env(HMC_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set out         $::env(HMC_ECO)
set most_cells  $::env(HMC_ECO_MOST)
set slot_bits   2
set last_cycle  6

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

# The database keeps the brackets of bus bits escaped
proc plain {name} {
  string map {\\ {}} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

# The kit's LEF marks its tie cells as plain core cells
proc is_tie {inst} {
  regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Driver of a net, looked for behind buffers and delay cells
proc source_of {net} {
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return NULL
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $iterm
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Registers whose plain name starts with the pattern, as a dictionary of the
# first bracketed index to the instance
proc registers {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[is_register $inst] && [regexp "^${pattern}\\\[(\[0-9\]+)\\\]" [plain [$inst getName]] -> index]} {
      if {[dict exists $found $index]} {
        utl::error FLW 940 "Two registers for [plain [$inst getName]]"
      }
      dict set found $index $inst
    }
  }
  return $found
}

proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[is_register $inst] && [string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 941 "[llength $found] registers match $pattern, not one"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 942 "Register [plain [$inst getName]] drives nothing"
  }
  return $net
}

# Registers that reach a net through logic alone
proc cone {net depth} {
  set iterm [driver $net]
  if {$iterm eq "NULL" || $depth == 0} {
    return {}
  }
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [list $inst]
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend found {*}[cone [$input getNet] [expr {$depth - 1}]]
    }
  }
  lsort -unique $found
}

# -----------------------------------------------------------------------------
# Connection points of the patch write hold
# -----------------------------------------------------------------------------

set grant [$block findNet start_gnt]
if {$grant eq "NULL"} {
  utl::error FLW 943 "Net start_gnt not found"
}

foreach {k inst} [registers u_evaluator.fetch_valid] {
  set valid($k) [output_net $inst]
}

# Flattened slot bits are told apart by the shift from one cycle to the next:
# a register fed by no other slot register holds cycle 1
set slots [registers u_evaluator.fetch_slot]
set slot_of_net {}
dict for {index inst} $slots {
  dict set slot_of_net [output_net $inst] $index
}
dict for {index inst} $slots {
  set source [source_of [[$inst findITerm D] getNet]]
  set previous($index) {}
  if {$source ne "NULL" && [dict exists $slot_of_net [$source getNet]]} {
    set previous($index) [dict get $slot_of_net [$source getNet]]
  }
}
dict for {index inst} $slots {
  set cycle 1
  set first $index
  while {$previous($first) ne ""} {
    set first $previous($first)
    incr cycle
  }
  if {$first >= $slot_bits || $index != ($cycle - 1) * $slot_bits + $first} {
    utl::error FLW 944 "Slot register [plain [$inst getName]] is cycle $cycle of chain $first, against its index"
  }
  set slot($cycle,$first) [output_net $inst]
}

for {set k 1} {$k <= $last_cycle} {incr k} {
  if {![info exists valid($k)]} {
    utl::error FLW 945 "No register u_evaluator.fetch_valid\[$k\]"
  }
  for {set b 0} {$b < $slot_bits} {incr b} {
    if {![info exists slot($k,$b)]} {
      utl::error FLW 945 "No slot register of cycle $k, bit $b (u_evaluator.fetch_slot\[[expr {($k - 1) * $slot_bits + $b}]\])"
    }
  }
}

# The start slot is the refresher register pair that the grant of revision A
# compares with the slot of cycle 1, lower index first
set compared [cone $grant 8]
set starts {}
foreach inst $compared {
  if {[string match u_refresher.* [plain [$inst getName]]]} {
    regexp {\[([0-9]+)\]} [plain [$inst getName]] -> index
    lappend starts [list $index $inst]
  }
}
if {[llength $starts] != $slot_bits} {
  utl::error FLW 946 "The grant compares [llength $starts] refresher registers, not $slot_bits"
}
set read [list $valid(1)]
for {set b 0} {$b < $slot_bits} {incr b} {
  lappend read $slot(1,$b)
}
foreach net $read {
  if {[[driver $net] getInst] ni $compared} {
    utl::error FLW 946 "The grant does not read [$net getName]"
  }
}
set b 0
foreach pair [lsort -integer -index 0 $starts] {
  set start($b) [output_net [lindex $pair 1]]
  utl::info FLW 947 "Start slot bit $b is [plain [[lindex $pair 1] getName]]"
  incr b
}

# -----------------------------------------------------------------------------
# Connection points of COUNT_SAT
# -----------------------------------------------------------------------------

set count_set    [output_net [register u_ingest.count_sat*]]
set write_data_3 [output_net [register {u_evaluator.dec_data\[3\]*}]]
set status_write [$block findNet u_regs.status_wr]
set keep         [$block findInst u_regs.u_count_sat_keep]
if {$status_write eq "NULL" || $keep eq "NULL"} {
  utl::error FLW 948 "Net u_regs.status_wr or cell u_regs.u_count_sat_keep not found"
}
set keep_input [$keep findITerm A]
set keep_tie   [expr {[$keep_input getNet] eq "NULL" ? "NULL" : [driver [$keep_input getNet]]}]
if {$keep_tie eq "NULL" || ![is_tie [$keep_tie getInst]]} {
  utl::error FLW 948 "u_regs.u_count_sat_keep/A is not tied"
}

# -----------------------------------------------------------------------------
# Free spares
# -----------------------------------------------------------------------------

# A spare is free while each of its inputs is on a tie net and no output has
# a load, so a spare that an earlier change used is never taken again.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [is_tie $inst]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCD SCE}} {
      if {$net eq "NULL" || [driver $net] eq "NULL" || ![is_tie [[driver $net] getInst]]} {
        set unused 0
      }
    } elseif {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "Q" && $net ne "NULL"} {
      if {[llength [loads $net]]} {
        set unused 0
      }
    }
  }
  if {$unused} {
    dict lappend free [string range [[$inst getMaster] getName] 7 end] $inst
  }
}
proc free_of {function} {
  expr {[dict exists $::free $function] ? [dict get $::free $function] : {}}
}
foreach function {nand2_1 nor2_1 inv_1 mux2_1 a21oi_1 sdfrbp_1} {
  utl::info FLW 949 [format "Free spares %-9s %d" $function [llength [free_of $function]]]
}

# -----------------------------------------------------------------------------
# Logic
# -----------------------------------------------------------------------------

# Each gate: change, function, input pins and signals, output pin, output
# signal. A signal is a net of revision A or the name of a new net.
set gates {}
proc gate {change function inputs pin signal} {
  lappend ::gates [dict create change $change function $function inputs $inputs pin $pin signal $signal]
}

# Patch write hold. Each compare selects the start slot bit or its complement
# by the slot bit. The start slot registers are close to their fanout limit
# of 8, so each bit takes one load more, an inverter, and a second inverter
# drives the true arms.
for {set b 0} {$b < $slot_bits} {incr b} {
  gate 1 inv_1 [list A $start($b)] Y eco1_start_slot_inverted_$b
  gate 1 inv_1 [list A eco1_start_slot_inverted_$b] Y eco1_start_slot_$b
}
for {set k 2} {$k <= $last_cycle} {incr k} {
  for {set b 0} {$b < $slot_bits} {incr b} {
    gate 1 mux2_1 [list A0 eco1_start_slot_$b A1 eco1_start_slot_inverted_$b S $slot($k,$b)] \
      X eco1_slot_differs_${k}_$b
  }
  gate 1 nor2_1 [list A eco1_slot_differs_${k}_0 B eco1_slot_differs_${k}_1] Y eco1_slot_equal_$k
}

# The cycles' refusals meet in a tree of nine gates, so that a late slot
# compare passes at most five to the new grant: a nand2 for the free slot of
# each of cycles 2 to 5, a nand2 for each pair, an a21oi that joins cycle 6
# to the pair of cycles 4 and 5, a nand2 with the grant of revision A, and a
# nor2 with the pair of cycles 2 and 3.
if {$last_cycle != 6} {
  utl::error FLW 951 "The grant tree is written for cycles 2 to 6, not 2 to $last_cycle"
}
for {set k 2} {$k <= 5} {incr k} {
  gate 1 nand2_1 [list A $valid($k) B eco1_slot_equal_$k] Y eco1_slot_free_$k
}
gate 1 nand2_1 [list A eco1_slot_free_2 B eco1_slot_free_3] Y eco1_refused_2_3
gate 1 nand2_1 [list A eco1_slot_free_4 B eco1_slot_free_5] Y eco1_refused_4_5
gate 1 a21oi_1 [list A1 $valid(6) A2 eco1_slot_equal_6 B1 eco1_refused_4_5] Y eco1_free_4_to_6
gate 1 nand2_1 [list A eco1_free_4_to_6 B $grant] Y eco1_refused_1_4_to_6
gate 1 nor2_1 [list A eco1_refused_1_4_to_6 B eco1_refused_2_3] Y eco1_start_gnt
set new_grant eco1_start_gnt
set grant_loads [loads $grant]

# COUNT_SAT. The flip-flop's complement output joins the clear into the held
# value, and a mux2 selected by the set input passes 1 or the held value.
gate 2 a21oi_1 [list A1 $status_write A2 $write_data_3 B1 eco2_count_sat_inverted] Y eco2_count_sat_held
gate 2 mux2_1 [list A0 eco2_count_sat_held A1 $count_set S $count_set] X eco2_count_sat_next

# -----------------------------------------------------------------------------
# Choice of spares
# -----------------------------------------------------------------------------

proc nearest {function point} {
  set best {}
  foreach inst [free_of $function] {
    lassign [center $inst] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "No free spare $function is left"
  }
  set inst [lindex $best 1]
  dict set ::free $function [lsearch -all -inline -not -exact [free_of $function] $inst]
  return $inst
}

proc release {function inst} {
  dict lappend ::free $function $inst
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Places of a signal's driver and loads, from revision A's cells and the
# spares chosen so far
proc signal_points {signal} {
  set points {}
  if {[string match eco* $signal]} {
    foreach index [dict keys $::chosen] {
      set gate [lindex $::gates $index]
      if {[dict get $gate signal] eq $signal || $signal in [dict values [dict get $gate inputs]]} {
        lappend points [center [dict get $::chosen $index]]
      }
    }
  } else {
    set iterm [driver $signal]
    if {$iterm ne "NULL"} {
      lappend points [center [$iterm getInst]]
    }
  }
  return $points
}

# The flip-flop of COUNT_SAT goes first, nearest to the cells that it joins
set points [list [center $keep]]
foreach net [list $count_set $status_write $write_data_3] {
  lappend points [center [[driver $net] getInst]]
}
set flop [nearest sdfrbp_1 [centroid $points]]

# Each gate goes to the nearest free spare of its function from the centre of
# what it connects, first in order from the inputs and then twice more with
# every neighbour known. The valid registers of cycles 2 to 6 are left out of
# the centre: they switch at the clock edge, long before the start slot has
# passed the compares, and wherever they stand the chain then stays on the
# start slot's way from the compares to the grant's loads.
set early {}
for {set k 2} {$k <= $last_cycle} {incr k} {
  lappend early $valid($k)
}
set chosen {}
for {set round 0} {$round < 3} {incr round} {
  set index 0
  foreach gate $gates {
    if {[dict exists $chosen $index]} {
      release [dict get $gate function] [dict get $chosen $index]
      dict unset chosen $index
    }
    set points {}
    foreach {pin signal} [dict get $gate inputs] {
      if {$signal ni $early} {
        lappend points {*}[signal_points $signal]
      }
    }
    lappend points {*}[signal_points [dict get $gate signal]]
    if {[dict get $gate signal] eq $new_grant} {
      foreach load $grant_loads {
        lappend points [center [$load getInst]]
      }
    }
    if {[dict get $gate change] == 2} {
      lappend points [center $flop]
    }
    dict set chosen $index [nearest [dict get $gate function] [centroid $points]]
    incr index
  }
}

foreach change {1 2} {
  set count [llength [lsearch -all [lmap gate $gates {dict get $gate change}] $change]]
  if {$change == 2} {
    incr count
  }
  if {$count > $most_cells} {
    utl::error FLW 953 "ECO $change takes $count spares, over $most_cells"
  }
}

# -----------------------------------------------------------------------------
# Wires before the change
# -----------------------------------------------------------------------------

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $wire getLength
}

set total_before 0
foreach net [$block getNets] {
  incr total_before [wire_length $net]
}

# -----------------------------------------------------------------------------
# Netlist changes
# -----------------------------------------------------------------------------

# The route stage's layers and capacities, with its limits kept in the database
set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source $::env(HMC_FLOW)/grt_pre.tcl

global_route -start_incremental

set nets    {}
set touched {}
proc net_of {signal} {
  if {![string match eco* $signal]} {
    return $signal
  }
  if {![dict exists $::nets $signal]} {
    dict set ::nets $signal [odb::dbNet_create $::block $signal]
  }
  dict get $::nets $signal
}

# A pin leaves its tie net or old net before it joins the new one. The
# database refuses to change a dont_touch cell, so the mark is lifted for the
# change and put back.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  $inst setDoNotTouch $kept
}

set used(1) {}
set used(2) [list "[plain [$flop getName]] spare"]
set index 0
foreach gate $gates {
  set inst [dict get $chosen $index]
  foreach {pin signal} [dict get $gate inputs] {
    attach [$inst findITerm $pin] [net_of $signal]
  }
  attach [$inst findITerm [dict get $gate pin]] [net_of [dict get $gate signal]]
  lassign [$inst getLocation] x y
  utl::info FLW 954 [format "ECO %d uses %-22s at (%9s, %9s) um for %s" [dict get $gate change] \
    [$inst getName] [microns $x] [microns $y] [dict get $gate signal]]
  lappend used([dict get $gate change]) "[plain [$inst getName]] spare"
  incr index
}

foreach load $grant_loads {
  attach $load [net_of $new_grant]
  lappend used(1) "[plain [[$load getInst] getName]] load"
}

attach [$flop findITerm D]   [net_of eco2_count_sat_next]
attach [$flop findITerm Q_N] [net_of eco2_count_sat_inverted]
attach $keep_input [[$flop findITerm Q] getNet]
lassign [$flop getLocation] x y
utl::info FLW 954 [format "ECO 2 uses %-22s at (%9s, %9s) um for COUNT_SAT" [$flop getName] [microns $x] [microns $y]]
lappend used(2) "[plain [$keep getName]] load"

foreach change {1 2} {
  set handle [open $out/eco$change.txt w]
  puts $handle [join $used($change) "\n"]
  close $handle
  utl::info FLW 955 "ECO $change changes [llength $used($change)] cells, listed in eco$change.txt"
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set touched_before 0
dict for {name net} $touched {
  incr touched_before [wire_length $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength [loads $net]]} {
    $net clearGuides
  }
}

global_route -end_incremental

# Antennas are mended with metal alone, since a diode would change the base
# layers
detailed_route -bridge_antennas -output_drc $out/route_drc.rpt -verbose 1

# Nets that the DEF gives in pieces are routed again apart
set ::env(HMC_PIECES_WORK) $out/wire_pieces
source $::env(HMC_FLOW)/drt_post.tcl
set antennas [check_antennas -report_file $out/antennas.txt]
utl::info FLW 956 "Antenna violations after the change: $antennas"

set touched_after 0
dict for {name net} $touched {
  incr touched_after [wire_length $net]
}
set total_after 0
foreach net [$block getNets] {
  incr total_after [wire_length $net]
}
utl::info FLW 957 [format "Wire of the %d nets touched: %s um before, %s um after" \
  [dict size $touched] [microns $touched_before] [microns $touched_after]]
utl::info FLW 958 [format "Wire of the block: %s um before, %s um after, %s um added" \
  [microns $total_before] [microns $total_after] [microns [expr {$total_after - $total_before}]]]

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

write_db $::env(HMC_ECO_DB)

# The database is kept for a look at what is left, and the stage fails
if {$antennas > 0 || [file size $out/route_drc.rpt] > 0} {
  utl::error FLW 959 "The change leaves $antennas antenna violations and route markers in route_drc.rpt"
}
