# DETAILED ROUTE, RESUMED
# Runs the detailed router again on a routed database whose route was stopped with violations left. The router
# starts from the wires already there.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set end_iter [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_resume_drc.rpt -droute_end_iter $end_iter \
  -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
