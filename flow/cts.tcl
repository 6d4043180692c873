source flow/load.tcl
read_db build/dbb/5_1_scan.odb
read_constraints func
source flow/rc_table.tcl
source flow/clock_balance.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set_kit_dont_use
set_routing_layers -signal $kit_min_routing_layer-$kit_max_routing_layer
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# a net named like an instance loses its parasitics when read back from SPEF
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
set ring_net [$block findNet ring_clk]

# loads of a net, {x y iterm} in microns, sorted by x
proc sink_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
    }
  }
  return [lsort -real -index 0 $loads]
}

# loads sorted by x, cut into stretches: a new stretch starts where a load lies
# more than the given length east of its stretch's first load
proc stretches {loads length} {
  set parts {}
  set part {}
  foreach load $loads {
    if {[llength $part] && [lindex $load 0] > [lindex $part 0 0] + $length} {
      lappend parts $part
      set part {}
    }
    lappend part $load
  }
  if {[llength $part]} {
    lappend parts $part
  }
  return $parts
}

proc middle {loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  return [list $x $y]
}

# A gate whose registers stretch along the core gets copies, one for each 600 um
# stretch of its registers from west to east, each at the middle of its own
# registers with the same enables. One tree across the core spread its registers
# over 0.35 ns at slow (run 07), and copies that split the registers into equal
# counts still spanned up to 2 mm where the registers lie unevenly; a stretch
# bounds each copy's tree.
set clone_span 700.0
set clone_stretch 600.0
set clones 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [sink_loads $gated_net]
  set span [expr {[lindex $loads end 0] - [lindex $loads 0 0]}]
  if {$span <= $clone_span} {
    continue
  }
  set parts [stretches $loads $clone_stretch]
  set part 0
  foreach chunk $parts {
    lassign [middle $chunk] x y
    if {$part == 0} {
      place_at $inst $x $y
      incr part
      continue
    }
    set clone [odb::dbInst_create $block $master [$inst getName]_$part]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set clone_net [clock_net [$gated_net getName]_$part]
    [$clone findITerm GCLK] connect $clone_net
    foreach load $chunk {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at $clone $x $y
    incr part
    incr clones
  }
  puts [format "clock gate %s: %d registers over %.0f um, %d copies" [$inst getName] [llength $loads] $span [expr {[llength $parts] - 1}]]
}
puts "clock gate copies: $clones"

# clock gates, by the clock at their input
set clk_gates {}
set ring_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set input [[$inst findITerm CLK] getNet]
  if {$input eq $clk} {
    lappend clk_gates $inst
  } elseif {$input eq $ring_net} {
    lappend ring_gates $inst
  } else {
    utl::error FLW 40 "clock gate [$inst getName] is clocked by [$input getName], not by clk or ring_clk"
  }
}
set gated_nets [lmap gate [concat $clk_gates $ring_gates] {[[$gate findITerm GCLK] getNet] getName}]
puts "clock gates: [llength $clk_gates] on clk, [llength $ring_gates] on ring_clk"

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
set spine_net [clock_net clock_spine_net]
foreach iterm [$clk getITerms] {
  $iterm disconnect
  if {[$iterm getInst] ni $clk_gates} {
    $iterm connect $spine_net
  }
}
[$root findITerm A] connect $clk
[$root findITerm X] connect $trunk
[$spine findITerm A] connect $trunk
[$spine findITerm X] connect $spine_net

# The free clk registers are cut into 600 um stretches from west to east, each
# with a root buffer of its own at its middle, driven from the spine. One tree
# over the whole core hung leaves up to 1.1 mm from their parents, and its
# registers spread over 0.19 ns at typical on global-route parasitics; each
# stretch's tree stays compact, and the stretches are balanced as groups below.
set free_parts {}
set free_nets {}
foreach chunk [stretches [sink_loads $spine_net] $clone_stretch] {
  set part [llength $free_parts]
  set free_root [odb::dbInst_create $block $root_master clock_free_$part]
  set free_net [clock_net clock_free_${part}_net]
  foreach load $chunk {
    [lindex $load 2] disconnect
    [lindex $load 2] connect $free_net
  }
  [$free_root findITerm A] connect $spine_net
  [$free_root findITerm X] connect $free_net
  place_at $free_root {*}[middle $chunk]
  lappend free_parts $free_root
  lappend free_nets [$free_net getName]
}
if {[llength $free_parts] > 8} {
  utl::error FLW 42 "[llength $free_parts] free clk stretches exceed the kit's fanout limit of 8 on the spine"
}
puts "free clk stretches: [llength $free_parts]"

# Each clk gate gets a buffer of its own beside the spine buffer, so every branch
# starts near the same level. The tree builder moves the gate to the root of its
# tree, at the middle of its registers, and the buffer drives the wire out to it
# while the trunk stays short. The buffer is the delay cell of the gate steps
# below (flow/clock_balance.tcl), so the load ahead of it stays the same as delay
# buffers go in. The branch buffers hang in sevens on buffers of their own, for
# the kit's fanout limit of 8.
set index 0
foreach gate $clk_gates {
  if {$index % 7 == 0} {
    set feed [odb::dbInst_create $block $root_master clock_gate_trunk_[expr {$index / 7}]]
    place_at $feed [expr {$middle_x + 6.0}] [expr {$middle_y - 7.56 * ($index / 7 + 1)}]
    set feed_net [clock_net clock_gate_trunk_[expr {$index / 7}]_net]
    [$feed findITerm A] connect $trunk
    [$feed findITerm X] connect $feed_net
  }
  set x [expr {$middle_x + ($index % 2 ? -1 : 1) * (12.0 + 12.0 * ($index / 2))}]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clock_branch_$index]
  place_at $driver $x [expr {$middle_y + 3.78}]
  set branch [clock_net clock_branch_${index}_net]
  [$driver findITerm A] connect $feed_net
  [$driver findITerm X] connect $branch
  [$gate findITerm CLK] connect $branch
  place_at $gate $x [expr {$middle_y + 7.56}]
  dict set branch_driver $gate $driver
  incr index
}

# The free ring_clk registers get a root buffer at the pin on the north edge, and
# the ring gates hang beside it on the pin's net, one level like the buffer. The
# tree builder moves both to the roots of their trees and buffers the pin's net
# out to them.
set ring_x [ord::dbu_to_microns [[[$block findBTerm ring_clk] getBBox] xMin]]
set ring_y [expr {[ord::dbu_to_microns [$core yMax]] - 20.0}]
set ring_root [odb::dbInst_create $block $root_master ring_clock_root]
place_at $ring_root $ring_x $ring_y
set ring_tree [clock_net ring_clock_tree]
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  if {$inst ni $ring_gates} {
    $iterm disconnect
    $iterm connect $ring_tree
  }
}
[$ring_root findITerm A] connect $ring_net
[$ring_root findITerm X] connect $ring_tree
set index 0
foreach gate $ring_gates {
  place_at $gate [expr {$ring_x - 8.0 * ($index + 1)}] $ring_y
  incr index
}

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
clock_tree_synthesis -clk_nets [concat $free_nets clock_sram ring_clock_tree $gated_nets] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -distance_between_buffers 200 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# the tree builder can leave more than 8 loads on a small tree's root net, so
# such a net drives its loads through buffers of up to 8 each, one level deeper
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set chunks [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $chunks - 1) / $chunks}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set chunk [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 0}]] / [llength $chunk]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 1}]] / [llength $chunk]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap load $chunk {lindex $load 2}] \
      -buffer_name clock_split_$splits -net_name clock_split_${splits}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr splits
  }
}
puts "clock fanout splits: $splits"

# The wires from the spine and from the ring_clk pin out to the gates' trees and
# the free stretches' roots are left unbuffered by the tree builder, up to 2 mm
# long. The placement estimate
# read their delays up to 0.3 ns off extraction (run 07), which undid the balance
# of the groups, so each such wire gets a repeater every 250 um and its delay
# rests on cells.
set repeater_step 250.0
set repeaters 0
proc repeat_wire {load_iterm x0 y0} {
  lassign [[$load_iterm getInst] getLocation] x1 y1
  set x1 [ord::dbu_to_microns $x1]
  set y1 [ord::dbu_to_microns $y1]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / $::repeater_step)}]
  set iterm $load_iterm
  set x_leg [expr {abs($x1 - $x0)}]

  # The wire is taken to run from the driver east or west first and then north or
  # south to the load; the repeaters go in from the load back to the driver.
  for {set step $count} {$step >= 1} {incr step -1} {
    set from_driver [expr {$length * double($step) / ($count + 1)}]
    if {$from_driver <= $x_leg} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $from_driver}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($from_driver - $x_leg)}]
    }
    # insert_buffer appends a number to the names, so the new buffer is found
    # as the driver of the load's net
    set name clock_repeater_$::repeaters
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -buffer_name $name -net_name ${name}_net -location [list $x $y]
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set iterm [[$driver getInst] findITerm A]
      }
    }
    incr ::repeaters
  }
}

set far_loads [concat [lmap gate [concat $clk_gates $ring_gates] {$gate findITerm CLK}] \
  [lmap part $free_parts {$part findITerm A}]]
foreach load $far_loads {
  set input [$load getNet]
  set driver_x ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  if {$driver_x eq ""} {
    set box [[lindex [$input getBTerms] 0] getBBox]
    set driver_x [$box xMin]
    set driver_y [$box yMin]
  }
  repeat_wire $load [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]
}
puts "clock repeaters: $repeaters"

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
# buffer earlier than the rest (90 ps at typical in run 04). Each moves to the
# nearest leaf buffer on its net that drives fewer than 8 sinks, and only where
# there is none gets a buffer of its own, so that the branch net keeps within the
# kit's fanout limit of 8.
proc leaf_loads {inst} {
  set count 0
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal]} {
      if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        return -1
      }
      incr count
    }
  }
  return $count
}

set level 0
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaves {}
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      incr buffers
      if {[leaf_loads $inst] >= 0} {
        lappend leaves $inst
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$buffers == 0} continue
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set best 0
    foreach leaf $leaves {
      if {[leaf_loads $leaf] >= 8} continue
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest ne ""} {
      $iterm disconnect
      $iterm connect [[$nearest findITerm X] getNet]
      incr moved
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [get_pins [[$iterm getInst] getName]/CLK] \
      -buffer_name clock_level_$level -net_name clock_level_${level}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr level
  }
}
puts "clock level: $moved registers moved to leaf buffers"
puts "clock level buffers: $level"
detailed_placement

set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# register pins of each gate's group, and those of the free tree
proc split_groups {clock gates} {
  set gated {}
  foreach gate $gates {
    set pins [registers_below [[$gate findITerm GCLK] getNet]]
    if {![llength $pins]} {
      utl::error FLW 41 "clock gate [$gate getName] drives no register"
    }
    dict set ::group_pins $gate $pins
    foreach pin $pins {
      dict set gated $pin 1
    }
  }
  set free {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $gated $pin] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend free $pin
    }
  }
  return $free
}

# The tree builder balances gated branches against the free tree only coarsely, so
# each group is brought to the free registers' mean arrival at slow. The free tree
# is delayed first while a group arrives later than it, and then every early group
# gets buffers ahead of its branch until it arrives with the free ones. The free
# clk stretches count as groups of their own here, each delayed ahead of its root
# buffer, so the free mean rises as they are delayed, and every group is judged
# again at each step: a group that arrived with the free ones at the first step
# ended 0.19 ns early otherwise. A delay buffer adds about 0.13 ns at slow, so a
# group is delayed only while it arrives more than half of that early. Nearly
# every ring_clk register is gated, and the few free ones sit two levels deep
# against seven or eight for the gated trees, hence up to 20 steps; small copies
# of a wide gate sit up to 1.2 ns early, hence up to 16 steps for the groups.
proc balance_groups {clock gates free_pins free_input {free_parts {}}} {
  set latest [tcl::mathfunc::max {*}[lmap gate $gates {mean_arrival [dict get $::group_pins $gate]}]]
  for {set step 0} {$step < 20 && [mean_arrival $free_pins] < $latest - 0.05} {incr step} {
    puts [format "%s free step %d: free %.3f ns, latest group %.3f ns" $clock $step [mean_arrival $free_pins] $latest]
    delay_pin $free_input ${clock}_free_delay_$step $step
    estimate_parasitics -placement
  }
  set delays {}
  for {set step 0} {$step < 16} {incr step} {
    set free_mean [mean_arrival $free_pins]
    set early 0
    foreach gate [concat $gates $free_parts] {
      set mean [mean_arrival [dict get $::group_pins $gate]]
      if {$mean < $free_mean - $::half_step} {
        puts [format "%s gate step %d: %s %.3f ns, free %.3f ns" $clock $step [$gate getName] $mean $free_mean]
        set count [expr {[dict exists $delays $gate] ? [dict get $delays $gate] : 0}]
        delay_pin [dict get $::group_input $gate] ${clock}_gate_delay_${step}_$early $count
        dict set delays $gate [incr count]
        incr early
      }
    }
    if {!$early} {
      break
    }
    estimate_parasitics -placement
  }
}

# The tree builder puts a repeater on a few of its longest branches, and the
# registers behind them sit one buffer deeper and arrive 0.2 ns later than the
# rest (ring_clk, typical, extracted, run 05). The placement estimate reads those
# long nets about 0.3 ns slower still, so every tree, free or gated, is balanced
# by depth and not by estimated arrival: each group of branches with no register
# at the deepest level gets a buffer ahead of it, at the highest level where that
# holds. The gated groups are then brought to the free registers' mean.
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

proc delay_shallow_branches {net depth target prefix} {
  set shallow {}
  set location {0 0}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set location [$inst getLocation]
    } elseif {[deepest_below $iterm $depth] < $target} {
      lappend shallow [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      delay_shallow_branches [[$inst findITerm X] getNet] [expr {$depth + 1}] $target $prefix
    }
  }
  if {![llength $shallow]} {
    return
  }
  set name ${prefix}_$::depth_delays
  insert_buffer -buffer_cell $::delay_cell -net [$net getName] -load_pins $shallow -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  incr ::depth_delays
}

proc balance_depth {clock trees pins} {
  for {set round 0} {$round < 3} {incr round} {
    set values [arrivals $pins]
    puts [format "%s depth round %d: registers %.3f to %.3f ns, %d delay buffers" $clock $round \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $::depth_delays]
    set before $::depth_delays
    foreach net $trees {
      set depth 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set depth [expr {max($depth, [deepest_below $iterm 0])}]
        }
      }
      delay_shallow_branches $net 0 $depth ${clock}_depth_delay_$round
    }
    if {$::depth_delays == $before} {
      break
    }
    estimate_parasitics -placement
  }
}

# clk trees by depth, then the groups, each delayed ahead of its own trunk buffer
set depth_delays 0
balance_depth clk [concat [lmap name $free_nets {$block findNet $name}] [lmap gate $clk_gates {[$gate findITerm GCLK] getNet}]] \
  [all_registers -clock clk -clock_pins]

foreach gate $clk_gates {
  dict set group_input $gate [get_pins [[dict get $branch_driver $gate] getName]/A]
}
set free_pins [split_groups clk $clk_gates]
foreach part $free_parts {
  dict set group_pins $part [registers_below [[$part findITerm X] getNet]]
  dict set group_input $part [get_pins [$part getName]/A]
}
set gated_pins [concat {*}[lmap gate $clk_gates {dict get $group_pins $gate}]]
set register_pins [concat $gated_pins $free_pins]
set sram_pins [get_pins */A_CLK]
if {[llength $clk_gates]} {
  balance_groups clk $clk_gates $free_pins [get_pins clock_spine/A] $free_parts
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

set ring_trees [concat [[$ring_root findITerm X] getNet] [lmap gate $ring_gates {[$gate findITerm GCLK] getNet}]]
set ring_pins [all_registers -clock ring_clk -clock_pins]
set clk_depth_delays $depth_delays
balance_depth ring_clk $ring_trees $ring_pins
set ring_delays [expr {$depth_delays - $clk_depth_delays}]

# ring_clk groups, each delayed ahead of its gate
foreach gate $ring_gates {
  dict set group_input $gate [get_pins [$gate getName]/CLK]
}
set ring_free_pins [split_groups ring_clk $ring_gates]
if {[llength $ring_gates]} {
  balance_groups ring_clk $ring_gates $ring_free_pins [get_pins ring_clock_root/A]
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
set group_means [lmap gate $clk_gates {mean_arrival [dict get $group_pins $gate]}]
puts $stream [format "clk arrival at slow: registers %.3f ns mean (free %.3f, %d gated groups %s), SRAM clock pins %.3f to %.3f ns" \
  [mean_arrival $register_pins] [mean_arrival $free_pins] [llength $clk_gates] \
  [expr {[llength $group_means] ? [format "%.3f to %.3f" [tcl::mathfunc::min {*}$group_means] [tcl::mathfunc::max {*}$group_means]] : "none"}] \
  [tcl::mathfunc::min {*}[arrivals $sram_pins]] [tcl::mathfunc::max {*}[arrivals $sram_pins]]]
puts $stream [format "ring_clk arrival at slow: registers %.3f to %.3f ns, %d delay buffers ahead of early branches" \
  [tcl::mathfunc::min {*}[arrivals $ring_pins]] [tcl::mathfunc::max {*}[arrivals $ring_pins]] $ring_delays]
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
set free_means [lmap part $free_parts {mean_arrival [dict get $group_pins $part]}]
puts $stream [format "clk free stretches at slow: %d, means %.3f to %.3f ns" [llength $free_parts] \
  [tcl::mathfunc::min {*}$free_means] [tcl::mathfunc::max {*}$free_means]]
puts $stream "clock gate copies $clones, clock repeaters $repeaters, hold buffers $hold_buffers"
puts $stream "setup margin: 0.3 ns, from routing detours on long nets and repair at global route"
close $stream

write_db build/dbb/5_2_cts.odb
write_def build/dbb/5_2_cts.def
