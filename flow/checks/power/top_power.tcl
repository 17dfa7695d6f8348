# SESSION AT THE TYPICAL CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(POWER_ODB)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# Without a dump of the top, the timer's default activity stands in, so the top's own figure is an estimate.
if {$::env(POWER_VCD) ne ""} {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
  puts "POWER activity $::env(POWER_VCD)"
} else {
  puts "POWER activity vectorless"
}
sta::with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated 0
set unannotated 0
regexp -line {^\s*vcd\s+(\d+)} $annotation -> annotated
regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated
puts "POWER annotated $annotated of [expr {$annotated + $unannotated}] pins"
report_power -digits 4

# OWN CELLS
# The partitions have no Liberty here and are left out. Their power comes from the partition's own run.
set keys() {}
set scene [sta::parse_scene keys]
set out [open $::env(POWER_INSTANCES) w]
set total 0.0
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} { continue }
  set power [lindex [sta::instance_power $inst $scene] 3]
  puts $out "[$db_inst getName] [[$db_inst getMaster] getName] $power"
  set total [expr {$total + $power}]
}
close $out
puts [format "POWER cells %.6f mW" [expr {$total * 1e3}]]
