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

# repair_timing can string dozens of rebuffer cells in a row on one path and
# then fail on it, so chains of three or more are taken out again and the path
# is left to sizing. remove_buffers with an empty list would strip every
# buffer, the clock tree too, so it only runs on a list that was found.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not [lmap iterm [$output getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}
    }] ""]
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  foreach head [dict keys $next] {
    if {[dict exists $has_previous $head]} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
      lappend names {*}$chain
    }
  }
  puts "remove_rebuffer_chains: [llength $names] buffers in chains of three or more"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Each pin's value and limit for one check at one corner, read from the full
# report of the check. The report's -violators list leaves out SRAM outputs
# over the max_capacitance that the Liberty gives the A_DOUT bus, so it is not used.
proc limit_checks {check scene} {
  utl::redirectStringBegin
  report_check_types -$check -scenes $scene -max_count 10000000 -digits 6 -no_line_splits
  set text [utl::redirectStringEnd]
  set checks {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit\s+\S+\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\((VIOLATED|MET)\)$} $line -> name limit value]} {
      utl::error FLW 50 "unread line in the $check report at $scene: $line"
    }
    lappend checks [list $name $value $limit]
  }
  if {![llength $checks]} {
    utl::error FLW 51 "no pin in the $check report at $scene"
  }
  return $checks
}

# the worst output of each SRAM against its capacitance limit, over the loaded corners
proc macro_output_loads {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] $inst
    }
  }
  set worst {}
  foreach scene $::corners {
    foreach check [limit_checks max_capacitance $scene] {
      lassign $check name value limit
      set slash [string last / $name]
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      if {$slash < 0 || ![dict exists $macros $inst_name]} {
        continue
      }
      set inst [dict get $macros $inst_name]
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set share [expr {$value / $limit}]
      if {![dict exists $worst $inst_name] || $share > [lindex [dict get $worst $inst_name] 0]} {
        dict set worst $inst_name [list $share [[$inst getMaster] getName] $name $value $limit $scene]
      }
    }
  }
  if {[dict size $worst] != [dict size $macros]} {
    utl::error FLW 52 "[dict size $worst] of [dict size $macros] SRAMs have an output in the capacitance report"
  }
  return [lmap inst_name [lsort [dict keys $worst]] {list $inst_name {*}[dict get $worst $inst_name]}]
}
