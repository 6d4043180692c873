# The kit's extraction rules are nominal, so the wires are extracted once and read
# back for each corner with 12% more capacitance at slow and 12% less at fast, as
# sign-off does. extract_parasitics alone annotates one corner of several, which
# timed slow without wires.
# Extraction runs in a session of its own on a copy of the database, because
# extract_parasitics drops the router's patches from the database in memory,
# and a database written after it breaks the minimum area rules.
proc read_routed_parasitics {spef} {
  # The clock tree names some nets like their driving buffers (clock_branch_7).
  # The SPEF reader takes such a net's inner nodes for pins of the buffer and
  # drops them (STA-1652), so the net keeps little more than its pin caps, and
  # run 07's detail-route report read a gated branch 0.31 ns early. Such nets
  # are renamed before extraction, as the ECO stage does before its edits.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }

  write_db $spef.odb
  exec env ODB=$spef.odb SPEF=$spef openroad -no_init -no_splash -exit flow/extract.tcl > $spef.log 2>@1
  file delete $spef.odb
  read_corner_parasitics $spef
}

proc read_corner_parasitics {spef} {
  set stream [open $spef]
  set text [read $stream]
  close $stream

  # The flat lane names hold a slash, which the reader would take for a hierarchy level.
  set text [regsub {\*DIVIDER /} $text {*DIVIDER |}]
  foreach corner $::corners {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set stream [open $spef.$corner w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
    sta::set_path_divider |
    read_spef -corner $corner $spef.$corner
    sta::set_path_divider /
  }
  check_annotation $spef
}

# A net that the reader could not annotate in full is timed with a wrong delay,
# and the reader stops warning after its first thousand, so the session stops.
# The corners share one extraction, so their annotation is checked once.
proc check_annotation {file} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text \
      -> none drivers partial partial_drivers]} {
    utl::error FLW 60 "$file: no parasitic annotation report"
  }

  # a driver without loads has nothing to annotate
  set missing {}
  foreach driver [lsearch -all -inline -regexp [split $drivers \n] {^ \S}] {
    set driver [string trim $driver]
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} {
      set pin [get_ports -quiet $driver]
    }
    if {![llength $pin] || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]} {
      lappend missing $driver
    }
  }
  set partial_names [lsearch -all -inline -regexp [split $partial_drivers \n] {^ \S}]
  puts "$file: $none unannotated drivers, [expr {$none - [llength $missing]}] of them without loads, $partial partially annotated"
  if {[llength $missing] || $partial} {
    utl::error FLW 61 "$file: [llength $missing] loaded drivers unannotated and $partial partially annotated:\
      [join [lrange [concat $missing [lmap name $partial_names {string trim $name}]] 0 9] {, }]"
  }
}
