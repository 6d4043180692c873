source flow/load.tcl

set stage $::env(STAGE)
set corner $::env(CORNERS)
read_db build/dbb/$stage.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set routed 0
set guided 0
foreach net [lrange [$block getNets] 0 999] {
  set routed [expr {$routed || [$net getWire] ne "NULL"}]
  set guided [expr {$guided || [llength [$net getGuides]] > 0}]
}
if {$routed} {
  source flow/parasitics.tcl
  read_routed_parasitics build/dbb/logs/$stage.clock.spef
  set parasitics extracted
} elseif {$guided} {
  source flow/rc_table.tcl
  estimate_parasitics -global_routing
  set parasitics global-route
} else {
  set parasitics placement
  source flow/rc_table.tcl
  estimate_parasitics -placement
}

# arrivals are read as pin properties, which crash the timer unless timing is updated first
report_worst_slack -max

# register clock pins below a net, through the tree's buffers
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[sinks_below $next]
      }
    } else {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

# registers by gate, each gate named without its cell
set gates {}
set gate_cells {}
set group_of {}
set stretch_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gate [regsub {\.u_cell(_\d+)?$} [$inst getName] {}]
    lappend gates $gate
    lappend gate_cells [$inst getName]
    foreach name [sinks_below [[$inst findITerm GCLK] getNet]] {
      dict set group_of $name $gate
    }
  }
}
set gates [lsort -unique $gates]

# the free clk registers by stretch, each below a root buffer of its own
set stretches {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_free_(\d+)$} [$inst getName] -> part]} {
    lappend stretches "free stretch $part"
    foreach name [sinks_below [[$inst findITerm X] getNet]] {
      dict set stretch_of $name "free stretch $part"
    }
  }
}
set stretches [lsort -dictionary $stretches]
set arrivals {}
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set group [expr {[dict exists $group_of [$inst getName]] ? [dict get $group_of [$inst getName]] : "free"}]
    dict lappend arrivals $clock [get_property $pin arrival_max_rise]
    dict lappend arrivals "$clock $group" [get_property $pin arrival_max_rise]
    if {$group eq "free" && [dict exists $stretch_of [$inst getName]]} {
      dict lappend arrivals "$clock [dict get $stretch_of [$inst getName]]" [get_property $pin arrival_max_rise]
    }
  }
}

set stream [open build/dbb/reports/$stage.clock.$corner.txt w]
puts $stream "clock arrival at $corner, $parasitics parasitics (ns)"
puts $stream [format "%-46s %6s %8s %8s %8s %8s" group sinks min mean max skew]
foreach clock {clk ring_clk} {
  puts $stream [format "%-46s %6d %8.3f %8.3f %8.3f %8.3f" "$clock registers" {*}[summary [dict get $arrivals $clock]]]
  foreach group [concat free $stretches $gates] {
    if {[dict exists $arrivals "$clock $group"]} {
      puts $stream [format "%-46s %6d %8.3f %8.3f %8.3f %8.3f" "$clock $group" {*}[summary [dict get $arrivals "$clock $group"]]]
    }
  }
}
set mean [lindex [summary [dict get $arrivals clk]] 2]
puts $stream [format "%-46s %8s %8s" "SRAM clock pin" arrival lead]
foreach pin [get_pins */A_CLK] {
  set arrival [get_property $pin arrival_max_rise]
  puts $stream [format "%-46s %8.3f %8.3f" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
}

# gate clock arrival, and the clock gating checks on the enable
puts $stream [format "%-46s %8s %8s %8s" "clock gate" CLK setup hold]
foreach cell [lsort $gate_cells] {
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to [get_pins $cell/GATE] -path_delay $delay] 0]
    lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  }
  puts $stream [format "%-46s %8.3f %8s %8s" $cell [get_property [get_pins $cell/CLK] arrival_max_rise] {*}$slacks]
}
close $stream
