# AFTER GLOBAL ROUTING
# The flow's repair after global routing has run, with the wire capacitance of each corner (flow/lib/corner_rc.tcl).
# Here rebuffer chains are taken out (flow/lib/chains.tcl), and each SRAM whose clock has left the middle of its
# window (design review R10: 0 to 0.5 ns ahead of its capture flops) is moved back to 0.25 ns ahead on global-route
# parasitics (route-3 kept the lead set at the tree, and routing took two SRAMs behind their flops). The global
# route follows each change, and setup and hold are repaired once more with margins for what extraction adds.
source $::env(SPB_ROOT)/flow/lib/skew.tcl
source $::env(SPB_ROOT)/flow/lib/chains.tcl

global_route -start_incremental
set removed [chains_remove 4]
global_route -end_incremental
estimate_parasitics -global_routing
sta::worst_slack -max
global_route -start_incremental
set moves [skew_sram_leads 0.25 0.1 0.4]
global_route -end_incremental
utl::info FLW 948 "after global routing: $removed chain buffers taken out, $moves SRAM clocks moved"

# The estimator refuses a repair after changes made in the database itself (EST-0104) until a placement estimate
# has cleared them; the global-route estimate then stands again.
#
# Route-5's sign-off found two causes that this repair left. Its hold repair put a delay cell (0.89 ns) on a reset
# tree net that also feeds rst_n's data paths to the lanes' clock-gate enables, which then missed setup by 0.60 ns
# after extraction; so hold is repaired here only where 0.2 ns of setup slack remains on the estimate. (Dont-touch
# on the reset tree's nets stops the resizer with ODB-0373 when it moves a load onto such a net.) And single-drive
# cells on nets of 130 to 170 fF, with slews of 1.2 to 1.7 ns, turned the extracted capacitance into -0.5 ns on the
# hit counts' enables, and their placement buffers broke the slew limit; so slew and capacitance are repaired first,
# with margins: 60% holds each slew near 1 ns at the slow corner (limit 2.507 ns).
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 60 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -setup_margin 0.2
# Route-5's hold repair left a delay cell driving six reset tree buffers (185 fF, 1.16 ns of slew, 1.45 ns); such
# loads are buffered again after the hold repair.
repair_design -slew_margin 60 -cap_margin 20
detailed_placement
# The repair's new cells on input port and SRAM nets get their diodes (flow/lib/gate_diodes.tcl, route.tcl).
gate_diodes repair [gate_diode_input_nets] 0 1
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# ANTENNAS
# Route-5's one antenna round after the detailed route left a partition input with a hold buffer at its pin
# (ratio 339). As at the top, antennas are repaired here with a ratio margin, ahead of the router's own check.
repair_antennas -ratio_margin 30 -iterations 3
check_placement -verbose
set left [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log]
utl::info FLW 951 "antenna repair at global route with ratio margin 30: $left nets still violate"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
