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
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
