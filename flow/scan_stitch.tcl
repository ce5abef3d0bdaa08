# =============================================================================
# scan_stitch.tcl : scan chains by location and the scan_en tree
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set core_chains  7
set sensor_chain 7
set band         [expr {round(30.0 * $dbu)}]
set tree_fanout  8
set leaf_buffer  sg13g2_buf_2
set tree_buffer  sg13g2_buf_4

# -----------------------------------------------------------------------------
# Flip-flops by clock
# -----------------------------------------------------------------------------

# The port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        set name [[$input getMTerm] getName]
        if {$name in {A CLK} && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# A synchronizer's first stage is stitched right before its second stage,
# so that its output reaches nothing else and no chain ends on it.
set second {}
foreach inst $flops {
  if {[regexp {^(.*)\.stage2(.*)$} [$inst getName] -> path rest]} {
    dict set second $path.stage1$rest $inst
  }
}

set units [dict create clk {} sens_clk {}]
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {^(.*)\.stage2(.*)$} $name -> path rest] && [$block findInst $path.stage1$rest] ne "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $units $port]} {
    utl::error FLW 941 "Flip-flop $name is clocked by '$port'"
  }
  set unit [list $inst]
  if {[dict exists $second $name]} {
    lappend unit [dict get $second $name]
  }
  dict lappend units $port [concat [center $inst] [list $unit]]
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

# Up one half of a strip and down the other, in bands that alternate their
# direction, so that every chain starts and ends near the south edge.
proc serpentine {units band upward} {
  set lines [dict create]
  foreach unit $units {
    dict lappend lines [expr {[lindex $unit 1] / $band}] $unit
  }
  set order {}
  set turn 0
  set keys [lsort -integer [dict keys $lines]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set line [lsort -integer -index 0 [dict get $lines $key]]
    if {$turn % 2} {
      set line [lreverse $line]
    }
    lappend order {*}$line
    incr turn
  }
  return $order
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

proc strip_order {units band} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  concat [serpentine [lrange $units 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $units $half end] $band 0]
}

# Core units in strips of equal flip-flop counts, west to east
set core_units [lsort -integer -index 0 [dict get $units clk]]
set total [flop_count $core_units]
set chains {}
set strip {}
set done 0
set chain 0
foreach unit $core_units {
  lappend strip $unit
  incr done [llength [lindex $unit 2]]
  if {$chain < $core_chains - 1 && $done >= ($chain + 1) * $total / double($core_chains)} {
    lappend chains [strip_order $strip $band]
    set strip {}
    incr chain
  }
}
lappend chains [strip_order $strip $band]
lappend chains [strip_order [dict get $units sens_clk] $band]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A buffer beside the pin of a port, which the new scan ports need because
# port buffering passed them over while they were unused or tied
proc pin_buffer {block master bterm name} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set buffer_master [$db findMaster $tree_buffer]

file mkdir [file dirname $::env(HMC_SCAN_CHAINS)]
set report [open $::env(HMC_SCAN_CHAINS) w]
puts $report "# chain clock flops scan_in scan_out, then the flip-flops from scan_in to scan_out"

set scan_enables {}
set chain 0
foreach order $chains {
  set clock [expr {$chain == $sensor_chain ? "sens_clk" : "clk"}]
  set members {}
  foreach unit $order {
    lappend members {*}[lindex $unit 2]
  }

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $port_net
  }
  set buffer [pin_buffer $block $buffer_master $scan_in scan_in_buffer_$chain]
  [$buffer findITerm A] connect $port_net
  set previous [output_net $block [$buffer findITerm X] scan_in_buffered_$chain]

  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    lappend scan_enables [$inst findITerm SCE]
    set previous [output_net $block [$inst findITerm Q] scan_q_[$inst getId]]
  }

  # The RTL ties the scan outputs low. The port leaves its tie, which goes
  # unless it drives other pins.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  set buffer [pin_buffer $block $buffer_master $scan_out scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  $scan_out connect [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm X] connect [$scan_out getNet]

  puts $report "chain $chain $clock [llength $members] [$scan_in getName] [$scan_out getName]"
  foreach inst $members {
    puts $report [$inst getName]
  }
  utl::info FLW 942 "Scan chain $chain on $clock: [llength $members] flip-flops"
  incr chain
}
close $report

# -----------------------------------------------------------------------------
# scan_en buffer tree
# -----------------------------------------------------------------------------

# Loads are split across their wider spread into groups of exactly the
# fanout limit, but for one, level by level up to the port.
proc split_groups {nodes fanout} {
  set groups [expr {int(ceil(double([llength $nodes]) / $fanout))}]
  if {$groups <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $nodes]
  set half [expr {($groups / 2) * $fanout}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_groups [lrange $sorted $half end] $fanout]
}

set nodes [lmap iterm $scan_enables { concat [center [$iterm getInst]] [list $iterm] }]
set level 0
set buffers 0
while {[llength $nodes] > $tree_fanout} {
  set next {}
  set group_index 0
  foreach group [split_groups $nodes $tree_fanout] {
    # A net may not share its instance's name, which Verilog refuses
    set master [$db findMaster [expr {$level == 0 ? $leaf_buffer : $tree_buffer}]]
    set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_$group_index]
    set net [odb::dbNet_create $block scan_en_${level}_$group_index]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach node $group {
      [lindex $node 2] connect $net
      incr sum_x [lindex $node 0]
      incr sum_y [lindex $node 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr group_index
    incr buffers
  }
  set nodes $next
  incr level
}

set scan_en [$block findBTerm scan_en]
set root [$scan_en getNet]
if {$root eq "NULL"} {
  set root [odb::dbNet_create $block scan_en]
  $scan_en connect $root
}
set buffer [pin_buffer $block $buffer_master $scan_en scan_en_buffer]
[$buffer findITerm A] connect $root
set trunk [odb::dbNet_create $block scan_en_buffered]
[$buffer findITerm X] connect $trunk
incr buffers
foreach node $nodes {
  [lindex $node 2] connect $trunk
}

global_connect

utl::info FLW 943 "scan_en drives [llength $scan_enables] scan enables through $buffers buffers in $level levels"
