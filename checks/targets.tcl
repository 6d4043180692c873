source build/kit/kit.tcl
set_thread_count 2

set step $::env(STEP)
set odb $::env(ODB)
set out [open $::env(OUT) w]
if {![file exists $odb]} {
  utl::error CHK 10 "missing $odb"
}

proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

if {$step eq "floorplan"} {
  read_db $odb
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  # scan flops count at the size of the flop that synthesis chose
  set cell_area 0.0
  set scan_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area $master]}]
      continue
    }
    set scan_area [expr {$scan_area + [area $master]}]
    if {[regexp {^sg13g2_sdfrbp(q?)_(\d)$} $name -> q drive]} {
      set plain [[ord::get_db] findMaster sg13g2_dfrbp${q}_$drive]
      if {$plain eq "NULL"} {
        utl::error CHK 11 "no plain flop for $name"
      }
      set master $plain
    }
    set cell_area [expr {$cell_area + [area $master]}]
  }
  puts $out [format "core_area_um2 %.1f" $core_area]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "start_utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $out [format "scan_utilization_pct %.2f" [expr {100 * ($scan_area + $macro_area) / $core_area}]]
}

if {$step eq "clock"} {
  set corner $::env(CORNER)
  define_corners $corner
  foreach lib $kit_libs($corner) {
    read_liberty $lib
  }
  read_db $odb
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  foreach port {clk ring_clk} {
    set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
    if {$loads > 16} {
      utl::error CHK 12 "$odb has no clock tree, $port drives $loads pins"
    }
  }

  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  # the flow's own extraction with its corner scaling, since extract_parasitics
  # in this session left every net unannotated
  set ::corners [list $corner]
  if {$routed} {
    source flow/parasitics.tcl
    file mkdir [file dirname $::env(OUT)]
    read_routed_parasitics [file rootname $::env(OUT)].spef
    utl::redirectStringBegin
    report_parasitic_annotation
    set annotation [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0} {
      utl::error CHK 13 "extracted parasitics not annotated at $corner: $annotation"
    }
    puts $out "parasitics extracted"
  } else {
    source flow/rc_table.tcl
    estimate_parasitics -placement
    puts $out "parasitics placement"
  }

  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      puts $out "register_clocks [get_full_name $pin] [llength $clocks]"
      continue
    }
    puts $out [format "register %s %s %.4f" [get_full_name [lindex $clocks 0]] [get_full_name $pin] \
      [get_property $pin arrival_max_rise]]
  }
  foreach pin [get_pins -hierarchical */A_CLK] {
    puts $out [format "sram %s %.4f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }

  # global-route guides of signal nets, by layer
  array set guides {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    foreach guide [$net getGuides] {
      incr guides([[$guide getLayer] getName])
    }
  }
  foreach layer [array names guides] {
    puts $out "guides $layer [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] $guides($layer)"
  }
  puts $out "max_routing_level [[[ord::get_db_tech] findLayer $kit_max_routing_layer] getRoutingLevel] $kit_max_routing_layer"
}

close $out

if {$step eq "def"} {
  read_db $odb
  write_def $::env(DEF)
}
