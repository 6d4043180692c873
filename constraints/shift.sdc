set shift_period 50.0
set bound 7.272

# clocks, both at the shift rate
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift, with the clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets released while it shifts, and with the synchronizers
# bypassed an active reset would clear the chains
set_case_analysis 1 [get_ports rst_n]
# as above, for the ring reset
set_case_analysis 1 [get_ports ring_rst_n]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# design rules
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set budget [expr {0.4 * $shift_period}]

# core ports
set core_inputs [get_ports {rx_* byte_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {agc_* byte_data[*] byte_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max $budget $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $budget $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# ring ports
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update scan_in[8]}]
set ring_outputs [get_ports {ring_out scan_out[8]}]
set_input_delay {*}$ring_outside -max $budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# clock domain crossings
# no chain mixes clocks, and the functional crossings keep their synchronizers, so the
# crossing paths keep the functional bound of one clk period and have no hold check.
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# as above, ring_clk into clk
set_max_delay $bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between the asynchronous clocks, bounded above by the set_max_delay
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# as above, ring_clk into clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
