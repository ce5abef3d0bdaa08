# =============================================================================
# drt_post.tcl : nets that the DEF gives in pieces, routed again apart
# =============================================================================

# After the detailed route, the layout is written as DEF and read back by
# openroad as the sign-off reads it (flow/wire_pieces.tcl). A net that its
# extraction reads in pieces, though the router's database has it whole,
# gets a rule of twice the least spacing on every routing layer and is
# routed again, which lays it in another order. The step stops with an
# error while a net is still in pieces after three rounds.

# In the flow's route step the files come from the flow's settings; the
# revision B ECO, which sources this file after its own route, gives them
# as HMC_LEFS, HMC_LIBS, HMC_PLATFORM and HMC_PIECES_WORK.
if {[info exists ::env(HMC_PIECES_WORK)]} {
  set ::hmc_pieces_work  $::env(HMC_PIECES_WORK)
  set ::hmc_pieces_lefs  $::env(HMC_LEFS)
  set ::hmc_pieces_libs  $::env(HMC_LIBS)
  set ::hmc_pieces_rules $::env(HMC_PLATFORM)/rcx_patterns.rules
} else {
  set ::hmc_pieces_work  $::env(RESULTS_DIR)/wire_pieces
  set ::hmc_pieces_lefs  [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::hmc_pieces_libs  $::env(LIB_FILES)
  set ::hmc_pieces_rules $::env(RCX_RULES)
}
file delete -force $::hmc_pieces_work
file mkdir $::hmc_pieces_work

proc hmc_wire_pieces {work round} {
  set def $work/round$round.def
  write_def $def
  set log $work/round$round.log
  set status [catch {
    exec env HMC_PIECES_DEF=$def HMC_PIECES_SPEF=$work/round$round.spef \
      HMC_PIECES_LEFS=$::hmc_pieces_lefs HMC_PIECES_LIBS=$::hmc_pieces_libs \
      HMC_PIECES_RULES=$::hmc_pieces_rules \
      openroad -no_splash -threads 4 -exit $::env(HMC_FLOW)/wire_pieces.tcl >& $log
  } message]
  if {![file exists $log]} {
    utl::error FLW 973 "The check of nets in pieces did not start (round $round): $message"
  }
  set handle [open $log r]
  set text [read $handle]
  close $handle
  if {$status || ![regexp {wire_pieces: (\d+) nets in pieces} $text -> count]} {
    utl::error FLW 970 "The check of nets in pieces did not finish (round $round, $log)"
  }
  set nets {}
  foreach {- name} [regexp -all -inline -line {^PIECES (\S+)$} $text] {
    lappend nets $name
  }
  utl::info FLW 971 "Round $round: $count nets in pieces [join $nets { }]"
  return $nets
}

set ::hmc_pieces_nets [hmc_wire_pieces $::hmc_pieces_work 0]
set ::hmc_pieces_round 0
while {[llength $::hmc_pieces_nets] && $::hmc_pieces_round < 3} {
  incr ::hmc_pieces_round
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule hmc_apart] eq "NULL"} {
    set spacings {}
    foreach name {Metal2 Metal3 Metal4 Metal5} {
      set layer [[ord::get_db_tech] findLayer $name]
      lappend spacings "$name:[expr {2.0 * [$layer getSpacing] / [$block getDbUnitsPerMicron]}]"
    }
    create_ndr -name hmc_apart -spacing $spacings
  }
  global_route -start_incremental
  foreach name $::hmc_pieces_nets {
    set net [$block findNet $name]
    $net setNonDefaultRule [$block findNonDefaultRule hmc_apart]
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::hmc_pieces_work/drc$::hmc_pieces_round.rpt -verbose 0
  set ::hmc_pieces_nets [hmc_wire_pieces $::hmc_pieces_work $::hmc_pieces_round]
}
if {[llength $::hmc_pieces_nets]} {
  utl::error FLW 972 "Nets still in pieces after $::hmc_pieces_round rounds: [join $::hmc_pieces_nets { }]"
}
