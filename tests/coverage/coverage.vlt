`verilator_config

coverage_off -file "*kit_cells.v"
coverage_off -file "*sg13g2_sram/verilog/*"
coverage_off -file "*chamoli_spb_tb.v"
