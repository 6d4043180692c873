source flow/load.tcl
read_db build/dbb/4_place.odb
read_constraints func
source flow/rc_table.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set_kit_dont_use
set_routing_layers -signal $kit_min_routing_layer-$kit_max_routing_layer
set block [ord::get_db_block]

# clock domains, with each clock gate's output in the domain of its input
set domain_of_net {clk clk ring_clk ring_clk}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
while {[llength $gates]} {
  set waiting {}
  foreach gate $gates {
    set input [[[$gate findITerm CLK] getNet] getName]
    if {[dict exists $domain_of_net $input]} {
      dict set domain_of_net [[[$gate findITerm GCLK] getNet] getName] [dict get $domain_of_net $input]
    } else {
      lappend waiting $gate
    }
  }
  if {[llength $waiting] == [llength $gates]} {
    set gate [lindex $waiting 0]
    utl::error FLW 32 "[$gate getName] is clocked by [[[$gate findITerm CLK] getNet] getName], which belongs to no scan domain"
  }
  set gates $waiting
}
foreach {net domain} $domain_of_net {
  if {$net ne $domain} {
    puts "scan: $net in the $domain domain"
  }
}

# scan flops by domain
array set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  if {![dict exists $domain_of_net $clock_net]} {
    utl::error FLW 30 "[$inst getName] is clocked by $clock_net, which belongs to no scan domain"
  }
  lappend flops([dict get $domain_of_net $clock_net]) $inst
  set box [$inst getBBox]
  set centre($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# greedy nearest neighbour from the scan input, by Manhattan distance
proc order_by_location {insts start} {
  lassign $start x y
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach inst $insts {
      lassign $::centre($inst) inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set insts [lreplace $insts $best $best]
    lassign $::centre($inst) x y
  }
  return $order
}

# A chain takes one clock group at a time, so that it crosses between gated
# groups, whose arrivals differ, only once for each group in its strip. The next
# group is the one with the flop nearest to the chain's end.
proc order_by_group {insts start} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  set position $start
  while {[dict size $groups]} {
    set best ""
    set best_distance Inf
    dict for {net members} $groups {
      foreach inst $members {
        lassign $::centre($inst) x y
        set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    set part [order_by_location [dict get $groups $best] $position]
    dict unset groups $best
    lappend order {*}$part
    set position $::centre([lindex $part end])
  }
  return $order
}

proc is_first_stage {inst} {
  return [string match *sync.stage1* [$inst getName]]
}

# A chain must not begin or end on a synchronizer's first stage, so such a flop is
# moved inwards past its neighbours.
proc keep_first_stages_inside {order} {
  set last [expr {[llength $order] - 1}]
  for {set index 0} {$index < $last && [is_first_stage [lindex $order $index]]} {incr index} {}
  set order [linsert [lreplace $order $index $index] 0 [lindex $order $index]]
  for {set index $last} {$index > 0 && [is_first_stage [lindex $order $index]]} {incr index -1} {}
  return [linsert [lreplace $order $index $index] end [lindex $order $index]]
}

# clk domain in eight strips of equal count, west to east
set clk_flops [lsort -command {apply {{a b} {
  expr {[lindex $::centre($a) 0] - [lindex $::centre($b) 0]}
}}} $flops(clk)]
set clk_chains 8
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * [llength $clk_flops] / $clk_chains}]
  set next [expr {($chain + 1) * [llength $clk_flops] / $clk_chains}]
  set strip [lrange $clk_flops $first [expr {$next - 1}]]
  lappend chains [list clk [order_by_group $strip [port_location "scan_in\[$chain\]"]]]
}
lappend chains [list ring_clk [order_by_group $flops(ring_clk) [port_location "scan_in\[8\]"]]]

set buffer_master [[ord::get_db] findMaster $kit_buffer_cell]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set scan_enable_net [[$block findBTerm scan_en] getNet]

proc place_near_port {inst port} {
  lassign [port_location $port] x y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# stitching
set old_nets {}
set stream [open build/dbb/reports/scan_chains.txt w]
set chain 0
set group_changes 0
foreach entry $chains {
  lassign $entry clock order
  set order [keep_first_stages_inside $order]

  set input_port "scan_in\[$chain\]"
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  place_near_port $buffer $input_port
  [$buffer findITerm A] connect [[$block findBTerm $input_port] getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous

  set previous_clock ""
  foreach inst $order {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock_net ne $previous_clock} {
      incr group_changes
    }
    set previous_clock $clock_net
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      lappend old_nets [$scan_data getNet]
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # scan_out was tied low in the RTL
  set output_port "scan_out\[$chain\]"
  set port_net [[$block findBTerm $output_port] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tielo [[$tie getMaster] getName]]} {
      utl::error FLW 31 "$output_port is driven by [$tie getName], not by a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  # the last flop may hold no reset or an SRAM read value, so scan_out is gated
  # by scan_en and reads 0 in func rather than an unknown after reset
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  place_near_port $gate $output_port
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_net
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_near_port $buffer $output_port
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $port_net

  puts $stream [join [concat $chain $clock [llength $order] [lmap inst $order {string map {\\ {}} [$inst getName]}]]]
  incr chain
}
close $stream

# buffers left driving nothing once the scan inputs moved
set removed 0
set destroyed {}
for {set index 0} {$index < [llength $old_nets]} {incr index} {
  set net [lindex $old_nets $index]
  if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict set destroyed $net 1
  lappend old_nets $upstream
  incr removed
}
puts "scan: $removed buffers removed that drove only scan inputs"

# load and slew repair on the stitched nets
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

set stream [open build/dbb/reports/5_1_scan.notes.txt w]
puts $stream "stage 5_1_scan"
puts $stream [format "chains: %s" [join [lmap entry $chains {format "%s %d" [lindex $entry 0] [llength [lindex $entry 1]]}] ", "]]
puts $stream "links between clock groups: $group_changes"
puts $stream "setup margin: 0.3 ns, from clock skew, hold buffers and routing detours on long nets, the scan muxes already timed"
close $stream

write_db build/dbb/5_1_scan.odb
write_def build/dbb/5_1_scan.def
