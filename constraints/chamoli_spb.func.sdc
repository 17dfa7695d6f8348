# CLOCK
create_clock -name clk -period 8.3167 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Functional operation holds both scan controls low, so the root mux passes
# clk and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# PLANE STREAMS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set plane_ports [get_ports {plane_valid[*] plane_word[*]}]
set_input_delay {*}$outside -max 3.7 $plane_ports
set_input_delay {*}$outside -min 0.0 $plane_ports

# SPACE-POINT LANES
set point_ports [get_ports {point_valid[*] point_word[*]}]
set_output_delay {*}$outside -max 3.3 $point_ports
set_output_delay {*}$outside -min 0.0 $point_ports

# RESET
# rst_n is asserted asynchronously and released through the synchronizer,
# so it carries no clock. Its path to the synchronizer is bounded by one
# period instead, and it has no hold check.
set_max_delay 8.3167 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
# In functional operation scan_en deselects every scan input and nothing
# reads the chain outputs, so the scan ports are not timed. They carry a
# delay only so that every port is constrained.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside 0.0 $scan_inputs
set_output_delay {*}$outside 0.0 $scan_outputs
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs
