# CLOCK
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.25 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# MODE
# Shift selects test_clk at the root mux and forces every clock gate on.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# SCAN CHAINS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# FUNCTIONAL PORTS
# In shift scan_en deselects every D input that the plane streams reach, and
# the tester reads only scan_out, so these ports are not timed. They carry a
# delay only so that every port is constrained.
set plane_ports [get_ports {plane_valid[*] plane_word[*]}]
set point_ports [get_ports {point_valid[*] point_word[*]}]
set_input_delay {*}$outside 0.0 $plane_ports
set_output_delay {*}$outside 0.0 $point_ports
set_false_path -from $plane_ports
set_false_path -to $point_ports

# RESET
# With scan_mode high rst_n reaches every flop directly. The tester holds it
# high through a shift and changes it only between patterns, so its paths are
# bounded by one test_clk period and have no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
