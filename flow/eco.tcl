source flow/load.tcl
set_thread_count 8
read_db build/dbb/6_2_drt.odb
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/rc_table.tcl
set_kit_dont_use
set_routing_layers -signal $kit_min_routing_layer-$kit_max_routing_layer
set block [ord::get_db_block]
source flow/parasitics.tcl

# A net named like an instance is read from SPEF as that instance and loses its
# parasitics, and insert_buffer gives both the same name, so such nets are renamed.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"

read_routed_parasitics build/dbb/logs/6_4_eco.before.spef

proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $slacks
}

# drivers of pins over their slew or capacitance limit
proc overloaded_drivers {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::redirectStringEnd]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

set before [worst_slacks]
set setup_wns [tcl::mathfunc::min [lindex $before 0] [lindex $before 2]]
set hold_wns [tcl::mathfunc::min [lindex $before 1] [lindex $before 3]]
set overloaded [overloaded_drivers]
puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns with extracted parasitics, %d overloaded drivers" \
  $setup_wns $hold_wns [llength $overloaded]]

# Setup, slew and capacitance are mended by sizing and pin swaps alone, which add no
# net, so every net keeps the guides of its first route. Buffering missed pins in the
# old routes (RSZ-0074) and buffer removal crashed in the router's pin grid.
set changed 0
if {$setup_wns < 0 || [llength $overloaded]} {
  remove_fillers

  # only resized cells may move
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # without an open global route, resizing crashes in the router's callback
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.02 -skip_buffering -skip_gate_cloning -skip_buffer_removal

  # each overloaded driver one drive strength up
  foreach name $overloaded {
    set cell [get_cells $name]
    set lib_cell [get_property $cell ref_name]
    if {[regexp {^(.*_)(\d+)$} $lib_cell -> base strength]} {
      foreach larger {2 4 8 16} {
        if {$larger > $strength && [llength [get_lib_cells -quiet */$base$larger]]} {
          replace_cell $cell $base$larger
          break
        }
      }
    }
  }
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set changed [llength $resized]
  global_route -end_incremental

  # Only the nets on resized cells lose their wires and are routed again, with
  # every net on an SRAM pin or a port. The router reads its own off-grid pin
  # access there back as diagonal wires and stops (DRT-1010). If it stops all
  # the same, every signal wire is taken up and the block is routed again from
  # its guides.
  set touched {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets on resized cells, SRAM pins and ports to route again"
  if {[catch {detailed_route -output_drc build/dbb/reports/6_4_eco.drc.rpt -verbose 1} message]} {
    puts "eco: the router stopped on the kept wires ($message), so every net is routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc build/dbb/reports/6_4_eco.drc.rpt -verbose 1
  }

  # antennas, as after the first route
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc build/dbb/reports/6_4_eco.drc.rpt -verbose 1
  }
  filler_placement $kit_fill_cells
  global_connect
  check_placement -verbose
  read_routed_parasitics build/dbb/logs/6_4_eco.after.spef
}

set after [worst_slacks]
set stream [open build/dbb/reports/6_4_eco.notes.txt w]
puts $stream "stage 6_4_eco"
puts $stream [format "extracted before: setup %.3f / %.3f ns, hold %.3f / %.3f ns (slow / fast)" \
  [lindex $before 0] [lindex $before 2] [lindex $before 1] [lindex $before 3]]
puts $stream [format "extracted after: setup %.3f / %.3f ns, hold %.3f / %.3f ns, %d cells resized" \
  [lindex $after 0] [lindex $after 2] [lindex $after 1] [lindex $after 3] $changed]
puts $stream "expected setup change before sign-off: 0.0 ns, sign-off extracts the same wires"
close $stream

write_db build/dbb/6_4_eco.odb
write_db build/dbb/6_final.odb
write_def build/dbb/6_final.def
write_verilog -remove_cells $kit_fill_cells build/dbb/6_final.v
