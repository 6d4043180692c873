source flow/load.tcl
source flow/parasitics.tcl

set view $::env(VIEW)
set views build/dbb/views
file mkdir $views build/dbb/logs
read_db build/dbb/6_final.odb
set ::clock_tree_built 1

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/dbb.lef
  write_verilog -remove_cells $kit_fill_cells $views/dbb.v

} elseif {$view in {func shift}} {
  # parasitics first, so that at_mean_arrival picks its reference register
  # with the wires, as sign-off does
  set spef build/dbb/logs/views_$view.spef
  read_routed_parasitics $spef
  read_constraints $view

  # write_sdc resolves the budgets to plain set_input_delay and set_output_delay
  # with a reference pin, so the file no longer needs the sign-off scripts.
  set sdc $views/dbb_$view.sdc
  write_sdc -no_timestamp $sdc
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {[regexp -line {^.*(?:\msource\M|/opt/signoff|constraints/|at_mean_arrival).*$} $text line]} {
    utl::error FLW 20 "$sdc is not self-contained: $line"
  }

  # write_sdc drops comments, so each exception's written reason goes ahead of
  # the timer's commands, with the exception as the mode's constraints state it
  set stream [open constraints/$view.sdc]
  set reason {}
  set notes {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*#(.*)$} $line -> comment]} {
      lappend reason "#$comment"
    } elseif {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_disable_timing)\M} $line]} {
      lappend notes {*}$reason "#   $line"
      set reason {}
    } else {
      set reason {}
    }
  }
  close $stream
  set stream [open $sdc w]
  puts $stream "# timing exceptions of mode $view and their reasons, as the block's constraints give them"
  puts $stream [join $notes \n]
  puts -nonewline $stream $text
  close $stream
  file delete $spef $spef.slow $spef.typ $spef.fast

} else {
  set corner $view
  set spef build/dbb/logs/views_$corner.spef
  read_routed_parasitics $spef

  # The clock port's driving cell would be counted into every arc of the model,
  # so the model is timed from a copy of the functional SDC without set_driving_cell.
  set model_sdc build/dbb/logs/views_$corner.sdc
  set stream [open constraints/func.sdc]
  set lines [split [read $stream] \n]
  close $stream
  set stream [open $model_sdc w]
  puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
  close $stream
  read_sdc $model_sdc

  set lib $views/dbb_$corner.lib
  write_timing_model -scene $corner -library_name dbb_$corner -cell_name dbb $lib

  # write_timing_model gives VDD and VSS as plain input pins, which a chip netlist
  # would have to drive, so they are rewritten as pg_pin at the corner's voltage.
  set stream [open $lib]
  set text [read $stream]
  close $stream
  regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
  set maps ""
  foreach {name type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
    append maps "  voltage_map ($name, $level);\n"
    set pin "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    if {![regsub $pin $text "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }" text]} {
      utl::error FLW 21 "$lib has no supply pin $name to rewrite"
    }
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text
  set stream [open $lib w]
  puts -nonewline $stream $text
  close $stream

  file rename -force $spef.$corner $views/dbb_$corner.spef
  file delete $spef
}
