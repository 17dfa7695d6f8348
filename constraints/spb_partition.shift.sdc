source /opt/signoff/sdc.tcl

# CLOCK
# The root mux at the top puts test_clk on the partition's clk pin in shift.
create_clock -name test_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift holds scan_en at 1, which forces every clock gate on and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
if {![info exists ::env(SPB_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# SCAN CHAINS
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max 12.5 [get_ports scan_in*]
set_input_delay {*}$outside -min -0.2 [get_ports scan_in*]
set_output_delay {*}$outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.3 [get_ports scan_out*]

# FUNCTIONAL PORTS
set_input_delay {*}$outside -max 1.0 [get_ports {hit_* rel_* cfg_*}]
set_input_delay {*}$outside -min -0.2 [get_ports {hit_* rel_* cfg_*}]
set_input_delay {*}$outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$outside -min -0.2 [get_ports rst_n]
set_output_delay {*}$outside -max 1.0 [get_ports {sp_* busy stat_*}]
set_output_delay {*}$outside -min -0.3 [get_ports {sp_* busy stat_*}]
