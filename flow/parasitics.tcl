# The kit's extraction rules are nominal, so the wires are extracted once and read
# back for each corner with 12% more capacitance at slow and 12% less at fast, as
# sign-off does. extract_parasitics alone annotates one corner of several, which
# timed slow without wires.
# Extraction runs in a session of its own on a copy of the database, because
# extract_parasitics drops the router's patches from the database in memory,
# and a database written after it breaks the minimum area rules.
proc read_routed_parasitics {spef} {
  write_db $spef.odb
  exec env ODB=$spef.odb SPEF=$spef openroad -no_init -no_splash -exit flow/extract.tcl > $spef.log 2>@1
  file delete $spef.odb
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
}
