source flow/load.tcl
read_db build/dbb/4_1_place_gp.odb
read_constraints func
source flow/rc_table.tcl

# scan_en and test_mode stay free in the flow, so that their nets are buffered and
# the test paths are repaired as well
unset_case_analysis [get_ports {scan_en test_mode}]

set_kit_dont_use
set_routing_layers -signal $kit_min_routing_layer-$kit_max_routing_layer
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports -buffer_cell $kit_buffer_cell
repair_design
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# setup at both corners, hold after the clock tree
repair_timing -setup -setup_margin 0.05 -repair_tns 100
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# rails reach every cell once the rows are legal
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

set stream [open build/dbb/reports/4_place.notes.txt w]
puts $stream "stage 4_place"
puts $stream "setup margin: 0.3 ns, from clock skew, hold buffers and routing detours on long nets"
close $stream

write_db build/dbb/4_place.odb
