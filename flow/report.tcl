source flow/load.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
read_db build/dbb/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built [expr {[$block findInst clock_root] ne "NULL"}]
read_constraints $mode

set placed_cells 0
foreach inst [$block getInsts] {
  incr placed_cells [$inst isPlaced]
}
set placed [expr {$placed_cells > [llength [$block getInsts]] / 2}]
set routed 0
set guided 0
foreach net [lrange [$block getNets] 0 999] {
  set routed [expr {$routed || [$net getWire] ne "NULL"}]
  set guided [expr {$guided || [llength [$net getGuides]] > 0}]
}
if {$routed} {
  source flow/parasitics.tcl
  read_routed_parasitics build/dbb/logs/$stage.$mode.spef
  set parasitics "extracted parasitics"
} elseif {$guided} {
  source flow/rc_table.tcl
  estimate_parasitics -global_routing
  set parasitics "global-route parasitics"
} elseif {$placed} {
  source flow/rc_table.tcl
  estimate_parasitics -placement
  set parasitics "placement parasitics"
} else {
  set parasitics "no wires"
}

# Until placement repair buffers them, the reset, scan enable and other nets of
# more than 32 loads hang on one gate and read tens of ns. They are timed as
# ideal nets here, with no driver delay and no transition, as a pre-placement
# high-fanout threshold does, so that the stage still gives a figure for the
# rest of the logic. The net delay is left alone, because annotating it takes
# minutes a net at this fanout and the stages that have such nets have no wires.
set clock_nets {}
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet */A_CLK]] {
  dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set ideal_nets 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] <= 32 || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[dict exists $clock_nets [$net getName]]} continue
  set sta_net [get_nets [$net getName]]
  set loads [get_pins -quiet -of_objects $sta_net -filter "direction==input"]
  set drivers [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
  set ports [get_ports -quiet -of_objects $sta_net -filter "direction==input"]
  if {[llength $loads] <= 32 || [llength $drivers] + [llength $ports] != 1} continue
  if {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
  } else {
    set driver [lindex $ports 0]
    set inputs {}
  }
  foreach corner $::corners {
    # a flop's data and reset pins have no arc to its output
    foreach input $inputs {
      catch {set_assigned_delay -scene $corner -cell -from $input -to $driver 0}
    }
    set_assigned_transition -scene $corner 0 [concat $driver $loads]
  }
  incr ideal_nets
}

set stream [open build/dbb/reports/$stage.$mode.txt w]
puts $stream "mode $mode, $parasitics[expr {$::clock_tree_built ? {, propagated clocks} : {}}]"
if {$ideal_nets} {
  puts $stream "ideal nets: $ideal_nets of more than 32 loads, not yet buffered"
}

# size
if {$mode eq "func"} {
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts -nonewline $stream [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
  if {[llength [$block getRows]]} {
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    puts -nonewline $stream [format ", utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  }
  puts $stream ""
}

# lane region, the box around the lane cells less the macros, halos and blockages in it
if {$mode eq "func" && $placed && [file exists build/dbb/lanes.txt]} {
  set lanes [open build/dbb/lanes.txt]
  set prefixes {}
  foreach line [split [string trim [read $lanes]] \n] {
    lappend prefixes "[lindex [split [string trim $line] /] end]/"
  }
  close $lanes
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs]} {
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set taken [odb::newSetFromRect 0 0 0 0]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set grow [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
        set taken [odb::orSet $taken [odb::newSetFromRect [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]]
      }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      set taken [odb::orSet $taken [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set free_area 0.0
    foreach rect [odb::getRectangles [odb::subtractSet [odb::newSetFromRect $x0 $y0 $x1 $y1] $taken]] {
      set free_area [expr {$free_area + [ord::dbu_to_microns [$rect dx]] * [ord::dbu_to_microns [$rect dy]]}]
    }
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]] \
          && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      }
    }
    puts $stream [format "lane region %.0f x %.0f um, %d lane cells, density %.1f %% (limit 60 %% before the clock tree)" \
      [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] [llength $xs] \
      [expr {100 * $used / $free_area}]]
  }
}

# slack by corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  puts $stream [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns   hold WNS %8.3f ns  TNS %10.3f ns" \
    $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}

# worst setup paths at slow
set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 4] {
  puts $stream [format "  %8.3f ns  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# constraint coverage
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
set findings [string trim [utl::redirectStringEnd]]

# an input without a delay must be bounded by set_max_delay, as the resets are
utl::redirectStringBegin
check_setup -verbose -no_input_delay
set undelayed [lrange [split [string trim [utl::redirectStringEnd]] \n] 1 end]
foreach name $undelayed {
  set name [string trim $name]
  set bounded 0
  foreach path [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1] {
    set bounded [expr {$bounded || [$path is_path_delay]}]
  }
  if {!$bounded} {
    append findings "\ninput $name has neither an input delay nor a set_max_delay"
  }
}

if {$findings ne ""} {
  close $stream
  puts $findings
  utl::error FLW 3 "unconstrained paths in $mode at $stage"
}
puts $stream "check_setup clean, inputs without a delay bounded by set_max_delay: [expr {[llength $undelayed] ? [join [lmap name $undelayed {string trim $name}]] : {none}}]"
close $stream
