# The kit's extraction rules are nominal, so the wires are extracted once and read
# back for each corner with 12% more capacitance at slow and 12% less at fast, as
# sign-off does. extract_parasitics alone annotates one corner of several, which
# timed slow without wires.
proc read_routed_parasitics {spef} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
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
