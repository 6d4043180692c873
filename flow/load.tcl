set_thread_count 4
source build/kit/kit.tcl

# views and clock reports load one corner at a time through CORNERS
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $kit_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# pad cells are on the list but not loaded, so patterns that match nothing are skipped
proc set_kit_dont_use {} {
  foreach pattern $::kit_dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# objects that match nothing stop the run, so a renamed port cannot drop its constraint
proc read_constraints {mode} {
  utl::redirectStringBegin
  set failed [catch {read_sdc constraints/$mode.sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    utl::error FLW 1 "constraints/$mode.sdc: $message"
  }
  set missing [regexp -all -inline -line {^.*(?:not found|no .* match|matched no).*$} $text]
  if {[llength $missing]} {
    utl::error FLW 2 "constraints/$mode.sdc names objects that do not exist:\n[join $missing \n]"
  }
}
