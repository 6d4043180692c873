source build/kit/kit.tcl

set corner $::env(CORNER)
set out $::env(OUT)
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
define_corners $corner
foreach lib $kit_libs($corner) {
  read_liberty -corner $corner $lib
}
read_verilog tests/cases/own/scan_small.v
link_design scan_small

# floorplan and placement
initialize_floorplan -die_area {0 0 40 40} -core_area {4.8 7.56 35.2 34.02} -site $kit_site
source build/kit/tracks.tcl
place_pins -hor_layers $kit_pin_layer_hor -ver_layers $kit_pin_layer_ver
set x 5000
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation $x 7560
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
detailed_placement
source build/kit/rc.tcl
estimate_parasitics -placement

# functional constraints
create_clock -name clk -period 7.272 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 0.020 [all_outputs]
set_input_delay -clock clk 2.9 [get_ports {data_in scan_in[0]}]
set_output_delay -clock clk 2.9 [get_ports {data_out scan_out[0]}]
set_input_delay -clock ring_clk 20.0 [get_ports scan_in[1]]
set_output_delay -clock ring_clk 20.0 [get_ports scan_out[1]]
# no hold check on the asynchronous resets
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

write_timing_model -scene $corner -library_name scan_small_$corner -cell_name scan_small $out/scan_small_$corner.lib
estimate_parasitics -placement -spef_file $out/scan_small_$corner.spef

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/scan_small.lef
  write_verilog $out/scan_small.v
  set_driving_cell -lib_cell $kit_buffer_cell -pin X [all_inputs]
  write_sdc -no_timestamp $out/scan_small_func.sdc

  # scan shift, both clocks at 20 MHz
  create_clock -name clk -period 50.0 [get_ports clk]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports ring_rst_n]
  write_sdc -no_timestamp $out/scan_small_shift.sdc
}
