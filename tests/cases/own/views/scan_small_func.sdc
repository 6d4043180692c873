###############################################################################
# Created by write_sdc
###############################################################################
current_design scan_small
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 7.2720 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
create_clock -name ring_clk -period 50.0000 [get_ports {ring_clk}]
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 2.9000 -clock [get_clocks {clk}] -add_delay [get_ports {data_in}]
set_input_delay 2.9000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_in[0]}]
set_input_delay 20.0000 -clock [get_clocks {ring_clk}] -add_delay [get_ports {scan_in[1]}]
set_output_delay 2.9000 -clock [get_clocks {clk}] -add_delay [get_ports {data_out}]
set_output_delay 2.9000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_out[0]}]
set_output_delay 20.0000 -clock [get_clocks {ring_clk}] -add_delay [get_ports {scan_out[1]}]
set_false_path -hold\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {data_out}]
set_load -pin_load 0.0200 [get_ports {scan_out[1]}]
set_load -pin_load 0.0200 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {data_in}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
###############################################################################
# Design Rules
###############################################################################
