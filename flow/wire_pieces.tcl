# =============================================================================
# wire_pieces.tcl : nets that an extraction of a DEF file reads in pieces
# =============================================================================

# Run in openroad, which reads the DEF file as the sign-off does. A net can
# be whole in the router's database and still read in pieces from its DEF,
# where a path of the net starts at a point that no earlier path has laid;
# the extraction then leaves the driver on a piece of its own. Each such net
# is printed as "PIECES NET", then a closing count. The report of the timer
# must give both counts, or the check fails.
foreach lef $::env(HMC_PIECES_LEFS) {
  read_lef $lef
}
read_def $::env(HMC_PIECES_DEF)
foreach library $::env(HMC_PIECES_LIBS) {
  read_liberty $library
}

extract_parasitics -ext_model_file $::env(HMC_PIECES_RULES)
write_spef $::env(HMC_PIECES_SPEF)
read_spef $::env(HMC_PIECES_SPEF)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]

if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts "FAIL wire_pieces: no annotation counts in the timer's report"
  exit 1
}

# The drivers of the partial section are listed one a line, each followed by
# its loads, which are indented further
set section [lindex [regexp -inline {partially unannotated drivers\.\n(.*)$} $text] 1]
set count 0
foreach line [split $section "\n"] {
  if {[regexp {^ (\S+)$} $line -> pin]} {
    set net [get_nets -of_objects [get_pins $pin]]
    puts "PIECES [get_full_name $net]"
    incr count
  }
}
if {$count != $partial} {
  puts "FAIL wire_pieces: $partial partial drivers counted, $count read"
  exit 1
}
puts "wire_pieces: $partial nets in pieces"
