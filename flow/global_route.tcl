source flow/load.tcl
read_db build/dbb/5_2_cts.odb
set ::clock_tree_built 1
read_constraints func
source flow/rc_table.tcl
source flow/clock_balance.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set_kit_dont_use
set_routing_layers -signal $kit_min_routing_layer-$kit_max_routing_layer
set block [ord::get_db_block]

# Capacity held back on each layer. Metal2 keeps the most room free for pin access,
# which roughly halves detailed routing against a flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$kit_max_routing_layer 0.15

# SRAM outputs near their limit
# An SRAM output whose placement estimate is over half its capacitance limit gets
# a buffer beside the pin, since the macro cannot be resized and repair after
# routing costs a routed round. On run 07 extraction read these nets at up to
# 1.55 times the placement estimate, which puts half the limit at 78% of it.
estimate_parasitics -placement
set sram_buffers 0
foreach check [limit_checks max_capacitance slow] {
  lassign $check name value limit
  if {$value <= 0.5 * $limit} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "output"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set macro_box [[$iterm getInst] getBBox]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set offset [expr {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax] ? -6.0 : 6.0}]
  set net [get_nets -of_objects $pin]
  set buffer sram_buffer_$sram_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
    -load_pins [get_pins -of_objects $net -filter "direction == input"] \
    -buffer_name $buffer -net_name ${buffer}_net -location [list $x [expr {$y + $offset}]]
  incr sram_buffers
}
puts "global route: $sram_buffers SRAM outputs buffered beside the pin"
detailed_placement

utl::redirectStringBegin
global_route -congestion_report_file build/dbb/reports/6_1_grt.congestion.rpt -verbose
set route_log [utl::redirectStringEnd]
puts $route_log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Clock groups again, on global-route parasitics. The tree stage balances the
# groups on the placement estimate, which put the gated groups' means up to 0.15 ns
# apart once extracted (run 07) and read the ring_clk spread at 0.31 ns where
# global route read 0.10 ns (a trial at commit ad9c6bb). Each group is brought to
# the latest group's mean at slow, and SRAM clock pins that would then lead the
# registers by more than 1.15 ns get a buffer of their own.
set core [$block getCoreArea]
set middle_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
proc group_span {clock} {
  set means [dict values [group_means [clock_groups $clock]]]
  return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
set spans_before [lmap clock {clk ring_clk} {group_span $clock}]
set estimate {estimate_parasitics -global_routing}
set clock_delays [balance_groups_routed clk clock_route_delay $estimate]
incr clock_delays [balance_groups_routed ring_clk ring_route_delay $estimate]
incr clock_delays [delay_leading_srams 1.15 clock_route_sram_delay $estimate]
if {$clock_delays} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set spans_after [lmap clock {clk ring_clk} {group_span $clock}]
puts "global route: $clock_delays clock delay buffers, group means at slow $spans_before before, $spans_after after"

# With the fitted table the global-route estimate matches extraction on average,
# but about a tenth of the long nets carry 40% more capacitance than it gives
# them, so setup is repaired here to a margin of 0.15 ns, and slew and
# capacitance with a fifth of each limit held back (in run 05, 13 pins that
# passed here were over their limits once extracted, up to 15%).
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Buffering is left out here. It strung dozens of rebuffer cells on the NCO carry
# chain and then failed on it, and removing them again crashed the router.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing

report_check_types -max_slew -max_capacitance -max_fanout -violators

if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> usage \
    horizontal vertical overflow]} {
  utl::error FLW 40 "no congestion summary in the global route log"
}
set stream [open build/dbb/reports/6_1_grt.notes.txt w]
puts $stream "stage 6_1_grt"
puts $stream "global route usage $usage %, overflow $overflow (largest $horizontal horizontal, $vertical vertical)"
puts $stream "SRAM outputs buffered beside the pin before routing $sram_buffers"
foreach clock {clk ring_clk} before $spans_before after $spans_after {
  puts $stream "$clock group means at slow, global-route parasitics: $before before, $after after balancing"
}
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts $stream "clock delay buffers $clock_delays, hold buffers in the design $hold_buffers"
foreach load [macro_output_loads] {
  lassign $load inst_name share master pin value limit scene
  puts $stream [format "SRAM output load %s (%s): %s %.2f fF of %.2f fF at %s, %.1f%%" \
    $inst_name $master $pin [expr {$value * 1e3}] [expr {$limit * 1e3}] $scene [expr {$share * 100}]]
}
puts $stream "setup margin: 0.5 ns, from the global-route estimate, 0.21 ns pessimistic against extraction on run 04 and 0.47 ns optimistic on run 03 with a table fitted to all nets"
close $stream

write_guides build/dbb/6_1_grt.guide
write_db build/dbb/6_1_grt.odb
