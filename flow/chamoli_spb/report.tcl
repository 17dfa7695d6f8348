# SESSION
# One corner a session, with the partitions through their Liberty view.
set corner $::env(REPORT_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_db $::env(REPORT_ODB)
read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
read_liberty $::env(PARTITION_VIEWS)/spb_partition_$corner.lib
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING
puts "corner $corner, [file tail $::env(REPORT_SDC)], [file tail $::env(REPORT_ODB)]"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SIZE
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts "standard cells $cells, area [format %.0f $area] um2"
