# AFTER GLOBAL ROUTING
# The flow's repair after global routing has run with the wire capacitance of each corner (flow/lib/corner_rc.tcl).
# Setup and hold are repaired once more with margins for what extraction adds, and antennas are repaired with a
# ratio margin: in top-route-1 the flow's own repair here left 197 nets that the detailed router's check found, and
# their diodes cost a second full detailed route. The margin makes this repair stricter than that check.
set margin [expr {[info exists ::env(TOP_ANTENNA_RATIO_MARGIN)] ? $::env(TOP_ANTENNA_RATIO_MARGIN) : 30}]

# The estimator refuses a repair after changes made in the database itself (EST-0104) until a placement estimate
# has cleared them; the global-route estimate then stands again.
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental

# ELECTRICAL LIMITS WITH MARGIN
# The global route reads the spine's long nets lighter than extraction does: on the sixth make signoff run small
# drivers read within the 2.51 ns slew limit here and reached 2.6 to 3.1 ns extracted. Slew and capacitance are
# repaired against a slew limit 40% and a capacitance limit 25% lower, so that these drivers are sized or split before the timing repair.
repair_design -slew_margin 40 -cap_margin 25
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
detailed_placement

# The repair's new cells on the nets with a partition pin get their diodes (route.tcl, flow/lib/gate_diodes.tcl).
source $::env(SPB_ROOT)/flow/lib/gate_diodes.tcl
gate_diodes repair [gate_diode_partition_nets] 30 1

# The incremental route may end with a little overflow, as the flow's first global route may (two edges of one track
# near the root mux at the spine centre in the first run with the trunk), and the detailed router takes it up.
set congestion_report $::env(REPORTS_DIR)/congestion_route_repair.rpt
file delete $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  utl::info FLW 984 "global route after the repair: [regexp -all {violation type:} [read $channel]] congested edges"
  close $channel
} else {
  utl::warn FLW 985 "global route after the repair: no congestion report was written, see the router's own lines"
}
estimate_parasitics -global_routing

repair_antennas -ratio_margin $margin -iterations 3
check_placement -verbose
set left [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log]
utl::info FLW 983 "antenna repair at global route with ratio margin $margin: $left nets still violate"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
