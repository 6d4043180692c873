source flow/load.tcl
read_db build/dbb/5_1_scan.odb
read_constraints func
source flow/rc_table.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set_kit_dont_use
set_routing_layers -signal $kit_min_routing_layer-$kit_max_routing_layer
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set core [$block getCoreArea]
set middle_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set middle_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set clk [$block findNet clk]
set bank_gate [$block findInst u_search.u_bank_gate.u_cell]
set bank_flops {}
foreach iterm [[$block findNet u_search.bank_clk] getITerms] {
  dict set bank_flops [[$iterm getInst] getName] 1
}

# SRAM clock pins come off clk, so that the register tree does not balance them
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [$inst findITerm A_CLK]
    [$inst findITerm A_CLK] disconnect
  }
}

# trunk, from the clk pin in the gap between the capture macros north to the middle of the core
set root [odb::dbInst_create $block $root_master clock_root]
place_at $root $middle_x [expr {$core_y0 + 15.0}]
set trunk [clock_net clock_trunk]
set spine [odb::dbInst_create $block $root_master clock_spine]
place_at $spine $middle_x $middle_y
set spine_net [clock_net clock_spine]
foreach iterm [$clk getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {$inst eq $bank_gate} {
    $iterm connect $trunk
  } else {
    $iterm connect $spine_net
  }
}
[$root findITerm A] connect $clk
[$root findITerm X] connect $trunk
[$spine findITerm A] connect $trunk
[$spine findITerm X] connect $spine_net

# The bank's clock gate stands beside the spine buffer at the root of its branch, so
# the gate takes the place of one buffer level and both branches start level.
place_at $bank_gate [expr {$middle_x + 10.0}] $middle_y

# SRAM branch, from its own buffer at the clk pin
set sram_root [odb::dbInst_create $block $root_master clock_sram_root]
place_at $sram_root $middle_x [expr {$core_y0 + 45.0}]
set sram_net [clock_net clock_sram]
[$sram_root findITerm A] connect $clk
[$sram_root findITerm X] connect $sram_net
foreach iterm $sram_clock_pins {
  $iterm connect $sram_net
}

# leaves of at most 8 sinks, the kit's fanout limit
estimate_parasitics -placement
clock_tree_synthesis -clk_nets {clock_spine u_search.bank_clk clock_sram ring_clk} \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -distance_between_buffers 200 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# each SRAM clock pin gets a buffer of its own beside it, since the tree drives the
# macros over long wires and their 0.38 ns slew limit
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set offset [expr {$pin_y < $middle_y ? 14.0 : -14.0}]
  set name [lindex [split [$inst getName] .] end-1]
  set pin [get_pins [$inst getName]/A_CLK]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
    -buffer_name clock_sram_$name -net_name clock_sram_${name}_net -location [list $pin_x [expr {$pin_y + $offset}]]
}

# A few registers hang on branch nets beside the next tree level and arrive one
# buffer earlier than the rest (90 ps at typical in run 04), so each gets a
# buffer of its own to reach leaf level.
set level 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$buffers == 0} continue
  foreach iterm $sinks {
    set location [[$iterm getInst] getLocation]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [get_pins [[$iterm getInst] getName]/CLK] \
      -buffer_name clock_level_$level -net_name clock_level_${level}_net \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    incr level
  }
}
puts "clock level buffers: $level"
detailed_placement

set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# clk register pins behind the bank gate and elsewhere, and SRAM clock pins
set bank_pins {}
set free_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  } elseif {[dict exists $bank_flops [$inst getName]]} {
    lappend bank_pins $pin
  } else {
    lappend free_pins $pin
  }
}
set register_pins [concat $bank_pins $free_pins]
set sram_pins [get_pins */A_CLK]
set gate_clock [get_pins u_search.u_bank_gate.u_cell/CLK]

proc arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach arrival [arrivals $pins] {
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The gated branch is shallower than the free one, so buffers go ahead of the gate
# until both arrive together at slow.
set delay_cell sg13g2_buf_4
set gate_x [expr {$middle_x + 10.0}]
for {set step 0} {$step < 10} {incr step} {
  set bank_mean [mean_arrival $bank_pins]
  set free_mean [mean_arrival $free_pins]
  puts [format "gate step %d: bank %.3f ns, others %.3f ns" $step $bank_mean $free_mean]
  if {$bank_mean >= $free_mean - 0.05} {
    break
  }
  insert_buffer -buffer_cell $delay_cell -net [get_full_name [get_nets -of_objects $gate_clock]] \
    -load_pins $gate_clock -buffer_name clock_gate_delay_$step -net_name clock_gate_delay_${step}_net \
    -location [list $gate_x [expr {$middle_y - 4.0 * ($step + 1)}]]
  estimate_parasitics -placement
}

# SRAM clocks lead the registers' mean by 1.0 to 1.1 ns at slow, the middle of
# the planned range. The register trunk is delayed while the latest SRAM leads by
# less than 1.0 ns, and then each SRAM pin that leads by more than 1.1 ns gets
# buffers of its own.
set lead 1.0
set tolerance 0.1
for {set step 0} {$step < 10} {incr step} {
  set mean [mean_arrival $register_pins]
  set latest [tcl::mathfunc::max {*}[arrivals $sram_pins]]
  puts [format "trunk step %d: registers %.3f ns, latest SRAM %.3f ns" $step $mean $latest]
  if {$mean - $latest >= $lead} {
    break
  }
  insert_buffer -buffer_cell $delay_cell -net clock_trunk -buffer_name clock_trunk_delay_$step \
    -net_name clock_trunk_delay_${step}_net -location [list $middle_x [expr {$core_y0 + 30.0}]]
  estimate_parasitics -placement
}
set target [expr {[mean_arrival $register_pins] - $lead}]
foreach pin $sram_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set pin_box [$iterm getBBox]
  set name [lindex [split [[$iterm getInst] getName] .] end-1]
  for {set step 0} {$step < 10 && [get_property $pin arrival_max_rise] < $target - $tolerance} {incr step} {
    insert_buffer -buffer_cell $delay_cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -buffer_name clock_sram_${name}_delay_$step -net_name clock_sram_${name}_delay_${step}_net \
      -location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
    estimate_parasitics -placement
  }
  puts [format "SRAM %s: %.3f ns against %.3f ns" $name [get_property $pin arrival_max_rise] $target]
}

# The tree puts a repeater on a few of its longest ring_clk branches, and the
# registers behind them sit one buffer deeper and arrive 0.2 ns later than the
# rest (typical, extracted, run 05). The placement estimate reads those long
# nets about 0.3 ns slower still, so the tree is balanced by depth and not by
# estimated arrival: each group of branches with no register at the deepest
# level gets a buffer ahead of it, at the highest level where that holds.
proc deepest_below {iterm depth} {
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return $depth
  }
  set deepest $depth
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set deepest [expr {max($deepest, [deepest_below $load [expr {$depth + 1}]])}]
    }
  }
  return $deepest
}

proc delay_shallow_branches {net depth target round} {
  set shallow {}
  set location {0 0}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set location [$inst getLocation]
    } elseif {[deepest_below $iterm $depth] < $target} {
      lappend shallow [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      delay_shallow_branches [[$inst findITerm X] getNet] [expr {$depth + 1}] $target $round
    }
  }
  if {![llength $shallow]} {
    return
  }
  set name ring_clock_delay_${round}_$::ring_delays
  insert_buffer -buffer_cell $::delay_cell -net [$net getName] -load_pins $shallow -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  incr ::ring_delays
}

set ring_net [$block findNet ring_clk]
set ring_pins [all_registers -clock ring_clk -clock_pins]
set ring_delays 0
for {set round 0} {$round < 3} {incr round} {
  set ring_depth 0
  foreach iterm [$ring_net getITerms] {
    if {[$iterm isInputSignal]} {
      set ring_depth [expr {max($ring_depth, [deepest_below $iterm 0])}]
    }
  }
  set ring_arrivals [arrivals $ring_pins]
  puts [format "ring_clk round %d: %d buffer levels, registers %.3f to %.3f ns, %d delay buffers" $round $ring_depth \
    [tcl::mathfunc::min {*}$ring_arrivals] [tcl::mathfunc::max {*}$ring_arrivals] $ring_delays]
  set before $ring_delays
  delay_shallow_branches $ring_net 0 $ring_depth $round
  if {$ring_delays == $before} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement

# port budgets follow the tree
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_latency -clocks {clk ring_clk}

# setup at both corners, then hold with a margin
repair_timing -setup -setup_margin 0.05 -repair_tns 100
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin 0.04
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

set stream [open build/dbb/reports/5_2_cts.notes.txt w]
puts $stream "stage 5_2_cts"
puts $stream [format "clk arrival at slow: registers %.3f ns mean (bank %.3f, others %.3f), SRAM clock pins %.3f to %.3f ns" \
  [mean_arrival $register_pins] [mean_arrival $bank_pins] [mean_arrival $free_pins] \
  [tcl::mathfunc::min {*}[arrivals $sram_pins]] [tcl::mathfunc::max {*}[arrivals $sram_pins]]]
puts $stream [format "ring_clk arrival at slow: registers %.3f to %.3f ns, %d delay buffers ahead of early branches" \
  [tcl::mathfunc::min {*}[arrivals $ring_pins]] [tcl::mathfunc::max {*}[arrivals $ring_pins]] $ring_delays]
puts $stream "setup margin: 0.3 ns, from routing detours on long nets and repair at global route"
close $stream

write_db build/dbb/5_2_cts.odb
write_def build/dbb/5_2_cts.def
