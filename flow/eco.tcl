source flow/load.tcl
set_thread_count 8
read_db build/dbb/6_2_drt.odb
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
source build/kit/rc.tcl
set_kit_dont_use
set_routing_layers -signal $kit_min_routing_layer-$kit_max_routing_layer
set block [ord::get_db_block]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $slacks
}

set before [worst_slacks]
set setup_wns [tcl::mathfunc::min [lindex $before 0] [lindex $before 2]]
set hold_wns [tcl::mathfunc::min [lindex $before 1] [lindex $before 3]]
puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns with extracted parasitics" $setup_wns $hold_wns]

set changed 0
if {$setup_wns < 0 || $hold_wns < 0} {
  remove_fillers

  # only new and resized cells may move
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  if {$setup_wns < 0} {
    repair_timing -setup -setup_margin 0.02 -repair_tns 100
  }
  if {$hold_wns < 0} {
    repair_timing -hold -hold_margin 0.03
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  global_route -end_incremental

  # A second detailed route on the old wires stops with DRT-1010 on diagonal stubs at
  # the SRAM pins once the global route has run incrementally, so every signal wire
  # is taken up and the whole block is routed again from its guides.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc build/dbb/reports/6_4_eco.drc.rpt -verbose 1
  # antennas, as after the first route
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc build/dbb/reports/6_4_eco.drc.rpt -verbose 1
  }
  filler_placement $kit_fill_cells
  global_connect
  check_placement -verbose
  extract_parasitics -ext_model_file $rules
}

set after [worst_slacks]
set stream [open build/dbb/reports/6_4_eco.notes.txt w]
puts $stream "stage 6_4_eco"
puts $stream [format "extracted before: setup %.3f / %.3f ns, hold %.3f / %.3f ns (slow / fast)" \
  [lindex $before 0] [lindex $before 2] [lindex $before 1] [lindex $before 3]]
puts $stream [format "extracted after: setup %.3f / %.3f ns, hold %.3f / %.3f ns, %d cells added or resized" \
  [lindex $after 0] [lindex $after 2] [lindex $after 1] [lindex $after 3] $changed]
puts $stream "expected setup change before sign-off: 0.0 ns, sign-off extracts the same wires"
close $stream

write_db build/dbb/6_4_eco.odb
write_db build/dbb/6_final.odb
write_def build/dbb/6_final.def
write_verilog -remove_cells $kit_fill_cells build/dbb/6_final.v
