source build/kit/kit.tcl
set_thread_count 2

set out $::env(OUT)
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_verilog tests/cases/own/targets_routed/dbb_small.v
link_design dbb_small

# floorplan and placement
initialize_floorplan -die_area {0 0 50 50} -core_area {4.8 7.56 45.12 41.58} -site $kit_site
source build/kit/tracks.tcl
place_pins -hor_layers $kit_pin_layer_hor -ver_layers $kit_pin_layer_ver
global_placement -density 0.5 -skip_io
detailed_placement

# routing
set_routing_layers -signal $kit_min_routing_layer-$kit_max_routing_layer
global_route
detailed_route -verbose 0
file mkdir $out
write_db $out/dbb_small.odb

# broken copy
set net [[ord::get_db_block] findNet ring_next]
odb::dbWire_destroy [$net getWire]
write_db $out/dbb_small_wire_removed.odb
