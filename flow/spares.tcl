# =============================================================================
# spares.tcl : spare cell clusters on a staggered grid
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# A triangular grid of pitch p covers every point within p / sqrt(3), 89.5
# um here. A site counts as reaching 8 um less than the 100 um, which is
# left for the spread of its cells and their legalization.
set reach       100.0
set pitch       155.0
set spread      8.0

# The spares must stay 3% of the final standard-cell area, in which they
# count and fill does not. From here to the final layout the other cells
# grew from 563,774 to 589,939 um2 (4.6%, and 5.1% in a second run) by scan
# buffers, repair, the clock tree and hold buffers, so the budget allows 7%
# of growth.
set area_share  0.03
set growth      1.07

set gate_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21oi_1}
set flop_master  sg13g2_sdfrbp_1
set tie_master   sg13g2_tielo
set tie_fanout   8

# -----------------------------------------------------------------------------
# Standard-cell area
# -----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Nearest point of the rows, as {distance x y} in database units
proc nearest_row_point {rows x y} {
  set best {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    set px [expr {min(max($x, $x1), $x2)}]
    set py [expr {min(max($y, $y1), $y2)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Cluster places
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set step_x [expr {round($pitch * $dbu)}]
set step_y [expr {round($pitch * sqrt(3) / 2 * $dbu)}]

set sites {}
set line 0
for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
  set shift [expr {($line % 2) * $step_x / 2}]
  for {set x [expr {[$core xMin] + $step_x / 4 + $shift}]} {$x < [$core xMax]} {incr x $step_x} {
    lassign [nearest_row_point $rows $x $y] distance px py
    if {$distance <= $step_x / 2} {
      lappend sites [list $px $py]
    }
  }
  incr line
}

# Points of the rows that the grid leaves out of reach, near the macros,
# get a cluster of their own. The rows are sampled every 10 um.
set limit  [expr {($reach - $spread) * $dbu}]
set sample [expr {round(10.0 * $dbu)}]
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $sample} {
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$y < $y1 || $y >= $y2} {
      continue
    }
    for {set x $x1} {$x <= $x2} {incr x $sample} {
      set covered 0
      foreach site $sites {
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $limit} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend sites [list $x $y]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Cluster contents
# -----------------------------------------------------------------------------

proc master_area {db name dbu} {
  set master [$db findMaster $name]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc input_pins {db name} {
  set pins {}
  foreach mterm [[$db findMaster $name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set set_area 0.0
set set_inputs 0
foreach name $gate_masters {
  set set_area [expr {$set_area + [master_area $db $name $dbu]}]
  incr set_inputs [llength [input_pins $db $name]]
}
set flop_area [master_area $db $flop_master $dbu]
set tie_area  [master_area $db $tie_master $dbu]

# Each cluster starts with one set of gates, and further sets go round the
# clusters until spares, flip-flops and ties reach the budget.
proc cluster_area {sets set_area set_inputs flop_area tie_area tie_fanout} {
  set ties [expr {int(ceil(double($sets * $set_inputs + 1) / $tie_fanout))}]
  expr {$sets * $set_area + $flop_area + $ties * $tie_area}
}

set clusters [llength $sites]
set budget   [expr {$area_share * $growth * $cell_area / (1.0 - $area_share)}]
set sets     [lrepeat $clusters 1]
set total    [expr {$clusters * [cluster_area 1 $set_area $set_inputs $flop_area $tie_area $tie_fanout]}]
set turn 0
while {$total < $budget} {
  set now  [lindex $sets $turn]
  set more [expr {[cluster_area [expr {$now + 1}] $set_area $set_inputs $flop_area $tie_area $tie_fanout]
                  - [cluster_area $now $set_area $set_inputs $flop_area $tie_area $tie_fanout]}]
  lset sets $turn [expr {$now + 1}]
  set total [expr {$total + $more}]
  set turn [expr {($turn + 1) % $clusters}]
}

# -----------------------------------------------------------------------------
# Nets that every spare flip-flop joins
# -----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]

# The core reset is the output of the reset synchronizer's bypass choice,
# the reader of u_rst_core's second stage with the most loads.
set reset_net NULL
set most 0
foreach inst [$block getInsts] {
  if {![string match u_rst_core.stage2* [$inst getName]]} {
    continue
  }
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set count [llength [[$output getNet] getITerms]]
        if {$count > $most} {
          set most $count
          set reset_net [$output getNet]
        }
      }
    }
  }
}
if {$reset_net eq "NULL"} {
  utl::error FLW 931 "Core reset net not found"
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set block_width [expr {round(2 * $spread * $dbu)}]
set added 0
set spare_area 0.0

set index 0
foreach site $sites {
  lassign $site center_x center_y

  set inputs {}
  set cells {}
  for {set k 0} {$k < [lindex $sets $index]} {incr k} {
    foreach name $gate_masters {
      set gate [odb::dbInst_create $block [$db findMaster $name] spare_${index}_[string range $name 7 end]_$k]
      lappend cells $gate
      foreach pin [input_pins $db $name] {
        lappend inputs [$gate findITerm $pin]
      }
    }
  }

  set flop [odb::dbInst_create $block [$db findMaster $flop_master] spare_${index}_flop]
  lappend cells $flop
  lappend inputs [$flop findITerm D]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect $reset_net

  # Tie cells, each with no more loads than the fanout limit
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${index}_tie_$tie_index]
    set net [odb::dbNet_create $block spare_${index}_low_$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach pin [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $pin connect $net
    }
    lappend cells $tie
    incr tie_index
  }

  # Cells in lines of 16 um round the site, legalized later
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set lines [expr {max(1, int(ceil(double($width) / $block_width)))}]
  set left [expr {max([$core xMin], $center_x - $block_width / 2)}]
  set y [expr {$center_y - $lines * $row_height / 2}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $lines * $row_height)}]
  set y [expr {$y - ($y - [$core yMin]) % $row_height}]
  set x $left
  foreach cell $cells {
    if {$x > $left && $x + [[$cell getMaster] getWidth] > $left + $block_width} {
      set x $left
      incr y $row_height
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr x [[$cell getMaster] getWidth]
    if {$cell ne $flop} {
      $cell setDoNotTouch 1
    }
    set spare_area [expr {$spare_area + [master_area $db [[$cell getMaster] getName] $dbu]}]
    incr added
  }
  incr index
}

global_connect

utl::info FLW 932 [format "Spares: %d clusters of %d to %d gate sets, %d cells, %.0f um2, %.2f%% of %.0f um2, %.2f%% after %.0f%% growth" \
  $clusters [tcl::mathfunc::min {*}$sets] [tcl::mathfunc::max {*}$sets] $added $spare_area \
  [expr {100.0 * $spare_area / ($cell_area + $spare_area)}] [expr {$cell_area + $spare_area}] \
  [expr {100.0 * $spare_area / ($growth * $cell_area + $spare_area)}] [expr {100.0 * ($growth - 1.0)}]]
