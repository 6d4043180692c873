set_thread_count 4
source build/kit/kit.tcl

set check $::env(READBACK)
set views $::env(VIEWS)
set name $::env(NAME)
set work $::env(WORK)
set corners {slow typ fast}
set problems {}

# A read that stops is an error at once. Every warning it prints, and every
# object that it could not match, is kept and fails the read-back at the end.
proc checked {title script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    utl::error FLW 30 "readback: $title did not run: $message"
  }
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|not found|no .* match|matched no).*$} $text] {
    lappend ::problems "$title: $line"
  }
  return $text
}

# A driver without loads needs no parasitics. One that cannot be found counts as loaded.
proc load_count {driver} {
  set bterm [[ord::get_db_block] findBTerm $driver]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set net [$bterm getNet]
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    return [expr {$loads + [llength [lsearch -all [lmap port [$net getBTerms] {$port getIoType}] OUTPUT]]}]
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  if {![llength $net]} {
    return 1
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  return [expr {$loads + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# ports of the netlist, bit by bit
set ports [dict create]
set declarations {}
set header 1
foreach line [split [read_text $views/$name.v] \n] {
  if {$header} {
    set header [expr {![string match *)\;* $line]}]
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb port]} {
    lappend declarations [string trim $line] $port
    if {$msb eq ""} {
      dict set ports $port $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$port\[$bit\]" $direction
      }
    }
  } elseif {[string trim $line] ne ""} {
    break
  }
}
if {![dict size $ports]} {
  utl::error FLW 31 "readback: $views/$name.v declares no ports"
}

if {$check eq "abstract"} {
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  checked "$name.lef" {read_lef $views/$name.lef}

  define_corners {*}$corners
  foreach corner $corners {
    checked "${name}_$corner.lib" {read_liberty -corner $corner $views/${name}_$corner.lib}
  }

  # chip netlist with the block as its only instance
  set wrapper $work/${name}_chip.v
  set stream [open $wrapper w]
  puts $stream "module ${name}_chip ([join [dict values $declarations] {, }]);"
  puts $stream [join [dict keys $declarations] \n]
  puts $stream "  $name u_block ([join [lmap port [dict values $declarations] {string cat .$port ($port)}] {, }]);"
  puts $stream "endmodule"
  close $stream
  checked "chip netlist" {
    read_verilog $wrapper
    link_design ${name}_chip
  }

  # pins of the abstract
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $name]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    utl::error FLW 32 "readback: $name.lef has no macro $name"
  }
  set lef_pins [dict create]
  set lef_supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend lef_supplies [$mterm getName]
    } else {
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  dict for {port direction} $ports {
    if {![dict exists $lef_pins $port]} {
      lappend problems "$name.lef: no pin $port, which $name.v has"
    } elseif {[dict get $lef_pins $port] ne $direction} {
      lappend problems "$name.lef: pin $port is [dict get $lef_pins $port], $name.v has $direction"
    }
  }
  dict for {pin direction} $lef_pins {
    if {![dict exists $ports $pin]} {
      lappend problems "$name.lef: pin $pin is not a port of $name.v"
    }
  }

  # each port reaches the instance
  set inst [[ord::get_db_block] findInst u_block]
  dict for {port direction} $ports {
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $port} {
      lappend problems "chip netlist: port $port does not reach u_block/$port"
    }
  }

  # pins of each Liberty view
  set pin_counts {}
  foreach corner $corners {
    set lib_pins [dict create]
    foreach pin [get_lib_pins ${name}_$corner/$name/*] {
      if {![$pin is_bus]} {
        dict set lib_pins [get_name $pin] [string map {bidirect inout} [get_property $pin direction]]
      }
    }
    # the reader keeps no pg_pin, so the supplies are taken from the file
    set lib_supplies [lmap {- pin} [regexp -all -inline {pg_pin\("?(\w+)"?\)} [read_text $views/${name}_$corner.lib]] {set pin}]
    dict for {port direction} $ports {
      if {![dict exists $lib_pins $port]} {
        lappend problems "${name}_$corner.lib: no pin $port, which $name.v has"
      } elseif {[dict get $lib_pins $port] ne $direction} {
        lappend problems "${name}_$corner.lib: pin $port is [dict get $lib_pins $port], $name.v has $direction"
      }
    }
    dict for {pin direction} $lib_pins {
      if {![dict exists $ports $pin]} {
        lappend problems "${name}_$corner.lib: pin $pin is not a port of $name.v"
      }
    }
    dict set pin_counts $corner [dict size $lib_pins]
    if {[lsort $lib_supplies] ne [lsort $lef_supplies]} {
      lappend problems "${name}_$corner.lib: supply pins [lsort $lib_supplies], $name.lef has [lsort $lef_supplies]"
    }
  }

  # corners in order
  # A view written with several corners loaded carries the slow delays, so the
  # mean of the output delay tables must fall from slow to typical to fast.
  set means {}
  foreach corner $corners {
    set values {}
    foreach {- table} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{[^\}]*values\(([^)]*)\)} \
        [read_text $views/${name}_$corner.lib]] {
      lappend values {*}[split [string map {\" "" " " ""} $table] ,]
    }
    if {![llength $values]} {
      lappend problems "${name}_$corner.lib: no delay tables"
      continue
    }
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "readback ${name}_$corner.lib: %d pins, mean output delay %.3f ns" [dict get $pin_counts $corner] [lindex $means end]]
  }
  if {[llength $means] == 3 && !([lindex $means 0] > [lindex $means 1] && [lindex $means 1] > [lindex $means 2])} {
    lappend problems "Liberty views: mean output delays [join $means {, }] ns do not fall from slow to fast"
  }
  puts "readback $name.lef: [dict size $lef_pins] signal pins, supplies [lsort $lef_supplies]"
} else {
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach lef $kit_macro_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $kit_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }

  checked "$name.v" {
    read_verilog $views/$name.v
    link_design $name
  }
  set block [ord::get_db_block]
  set fill 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_fill_cells} {
      incr fill
    }
  }
  if {$fill} {
    lappend problems "$name.v: $fill fill cells"
  }
  if {[llength [$block getBTerms]] != [dict size $ports]} {
    lappend problems "$name.v: [llength [$block getBTerms]] ports linked, [dict size $ports] declared"
  }
  puts "readback $name.v: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

  # parasitics, with the divider as the file states it
  if {$check eq "func"} {
    foreach corner $corners {
      checked "${name}_$corner.spef" {read_spef -name $corner -corner $corner $views/${name}_$corner.spef}
      set text [checked "${name}_$corner.spef annotation" {report_parasitic_annotation -name $corner -report_unannotated}]
      if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> none drivers partial]} {
        utl::error FLW 33 "readback: no annotation report for ${name}_$corner.spef"
      }
      set unloaded 0
      foreach driver [lrange [split [string trim $drivers] \n] 0 [expr {$none - 1}]] {
        if {[load_count [string trim $driver]]} {
          lappend problems "${name}_$corner.spef: driver [string trim $driver] unannotated"
        } else {
          incr unloaded
        }
      }
      if {$partial} {
        lappend problems "${name}_$corner.spef: $partial drivers partially annotated"
      }
      puts "readback ${name}_$corner.spef: $none unannotated drivers ($unloaded without loads), $partial partially annotated"
    }
  }

  # constraints, which must not lean on any file of the project or of sign-off
  set sdc $views/${name}_$check.sdc
  if {[regexp -line {^.*(?:\msource\M|/opt/signoff|constraints/|at_mean_arrival).*$} [read_text $sdc] line]} {
    lappend problems "${name}_$check.sdc: not self-contained: $line"
  }
  checked "${name}_$check.sdc" {read_sdc $sdc}
  set clocks [llength [all_clocks]]
  if {!$clocks} {
    lappend problems "${name}_$check.sdc: no clock"
  }
  puts "readback ${name}_$check.sdc: $clocks clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
}

if {[llength $problems]} {
  utl::error FLW 34 "readback $check failed:\n[join $problems \n]"
}
puts "readback $check: no errors, no warnings, every object matched"
