set clk_period 7.272
set ring_period 50.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode, with scan shift off and the reset synchronizers in circuit
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# sample input and gain output
set_input_delay {*}$outside -max 2.9 [get_ports rx_*]
set_input_delay {*}$outside -min 0.0 [get_ports rx_*]
set_output_delay {*}$outside -max 2.9 [get_ports agc_*]
set_output_delay {*}$outside -min 0.0 [get_ports agc_*]

# byte stream
set_input_delay {*}$outside -max 3.3 [get_ports byte_ready]
set_input_delay {*}$outside -min 0.0 [get_ports byte_ready]
set_output_delay {*}$outside -max 3.6 [get_ports {byte_data[*] byte_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {byte_data[*] byte_valid}]

# control ring
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# scan ports, chains 0 to 7 on clk and chain 8 on ring_clk
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] $scan_clk_inputs
set_input_delay {*}$outside -min 0.0 $scan_clk_inputs
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] $scan_clk_outputs
set_output_delay {*}$outside -min 0.0 $scan_clk_outputs
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# asynchronous resets
# rst_n and ring_rst_n are asserted at any time and released through reset_sync, so the
# path from the pin is held to one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# no hold check on the asynchronous resets, bounded above by the set_max_delay
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# clk and ring_clk are asynchronous and every crossing goes through sync_2ff with data held
# from req to ack, so the data path is held to one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# as above, ring_clk into clk
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between the asynchronous clocks, bounded above by the set_max_delay
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# as above, ring_clk into clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
