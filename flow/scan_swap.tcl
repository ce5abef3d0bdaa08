# =============================================================================
# scan_swap.tcl : flip-flops swapped for their scan twins
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# The scan twin has two more pins, so the instance is made anew under its
# own name, with the same connections, and the old one goes.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master -> short drive]} {
    continue
  }
  set scan_master [$db findMaster sg13g2_sdfrbp${short}_$drive]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "No scan twin of $master"
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }

  # A register kept through dead-logic removal is free again from here
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  incr swapped
}

utl::info FLW 912 "Swapped $swapped flip-flops for scan flip-flops"

# Exceptions that named the old instances were dropped with them, so the
# constraints are read again on the new ones
read_sdc $::env(HMC_SDC)
