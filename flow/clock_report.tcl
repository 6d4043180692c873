source flow/load.tcl

set stage $::env(STAGE)
set corner $::env(CORNERS)
read_db build/dbb/$stage.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set routed 0
foreach net [lrange [$block getNets] 0 999] {
  set routed [expr {$routed || [$net getWire] ne "NULL"}]
}
if {$routed} {
  source flow/parasitics.tcl
  read_routed_parasitics build/dbb/logs/$stage.clock.spef
} else {
  source flow/rc_table.tcl
  estimate_parasitics -placement
}

# arrivals are read as pin properties, which crash the timer unless timing is updated first
report_worst_slack -max

# register clock pins below the bank gate, found by walking its tree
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

set bank {}
foreach name [sinks_below [[[$block findInst u_search.u_bank_gate.u_cell] findITerm GCLK] getNet]] {
  dict set bank $name 1
}
set groups {bank {} others {} ring {}}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    dict lappend groups [expr {[dict exists $bank [$inst getName]] ? "bank" : "others"}] [get_property $pin arrival_max_rise]
  }
}
foreach pin [all_registers -clock ring_clk -clock_pins] {
  dict lappend groups ring [get_property $pin arrival_max_rise]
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

set stream [open build/dbb/reports/$stage.clock.$corner.txt w]
puts $stream "clock arrival at $corner, [expr {$routed ? {extracted} : {placement}}] parasitics (ns)"
puts $stream [format "%-22s %6s %8s %8s %8s %8s" group sinks min mean max skew]
set clk_values [concat [dict get $groups bank] [dict get $groups others]]
set rows [list "clk registers" $clk_values "clk behind bank gate" [dict get $groups bank] \
  "clk other registers" [dict get $groups others] "ring_clk registers" [dict get $groups ring]]
foreach {label values} $rows {
  puts $stream [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f" $label {*}[summary $values]]
}
set mean [lindex [summary $clk_values] 2]
puts $stream [format "%-44s %8s %8s" "SRAM clock pin" arrival lead]
foreach pin [get_pins */A_CLK] {
  set arrival [get_property $pin arrival_max_rise]
  puts $stream [format "%-44s %8.3f %8.3f" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
}
puts $stream [format "%-44s %8.3f" "bank gate CLK" [get_property [get_pins u_search.u_bank_gate.u_cell/CLK] arrival_max_rise]]
close $stream
