source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 8.3167 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The flow sets SPB_SCAN_FREE and leaves scan_en free, so that the scan paths get hold repair. It is then timed below
# like any input.
if {![info exists ::env(SPB_SCAN_FREE)]} {
  # Functional mode holds scan_en at 0, which keeps every clock gate under its own enable and the flops on D.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Views are written without drivers, because write_timing_model adds the driving cell into every arc.
if {![info exists ::env(SPB_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# INPUTS FROM TOP REGISTERS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 1.0 [get_ports {hit_* rel_* cfg_* scan_in*}]
set_input_delay {*}$outside -min -0.2 [get_ports {hit_* rel_* cfg_* scan_in*}]
set_input_delay {*}$outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$outside -min -0.2 [get_ports rst_n]
if {[info exists ::env(SPB_SCAN_FREE)]} {
  set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
  set_input_delay {*}$outside -min -0.2 [get_ports scan_en]
}

# OUTPUTS TO TOP REGISTERS
set_output_delay {*}$outside -max 1.0 [get_ports {sp_* busy stat_* scan_out*}]
set_output_delay {*}$outside -min -0.3 [get_ports {sp_* busy stat_* scan_out*}]
