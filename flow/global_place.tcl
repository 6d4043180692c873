source flow/load.tcl
read_db build/dbb/3_pdn.odb
read_constraints func
source flow/rc_table.tcl

# scan_en and test_mode stay free in the flow, so that the test paths are timed as well
unset_case_analysis [get_ports {scan_en test_mode}]

set_kit_dont_use
set_routing_layers -signal $kit_min_routing_layer-$kit_max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$kit_max_routing_layer 0.15

# the lane bank must stay under 60% density until the clock tree, and repair still adds buffers
global_placement -density 0.55 -timing_driven -routability_driven

set stream [open build/dbb/reports/4_1_place_gp.notes.txt w]
puts $stream "stage 4_1_place_gp"
puts $stream "setup margin: 0.5 ns, from legalization, placement repair, the clock tree and routing detours"
close $stream

write_db build/dbb/4_1_place_gp.odb
write_def build/dbb/4_1_place_gp.def
