source $::env(SPB_ROOT)/flow/lib/session.tcl
set corner [expr {[info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : "slow"}]
if {[info exists ::env(STAGE_TREE)]} { set ::clock_tree_built 1 }
session_load $::env(STAGE_ODB) $corner $::env(SPB_ROOT)/constraints/spb_partition.func.sdc

# HOLD AT THE FAST CORNER
# Before the tree the clocks are ideal, so this shows the port budgets and short paths only.
if {$corner eq "fast"} {
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay min -group_path_count 10 -format end -digits 3
  exit
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set name [$master getName]
  if {[$master findMTerm SCD] ne "NULL"} {
    dict incr kinds "scan flops"
  } elseif {[string match sg13g2_slgcp_* $name]} {
    dict incr kinds "clock gates"
  } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    dict incr kinds "buffers"
  }
}
puts [format "core %.0f um2, macros %.0f um2, standard cells %.0f um2 in %d instances" $core_area $macro_area $cell_area $cells]
puts [format "utilization %.1f%% of the core, standard cells %.1f%% of the area outside macros" \
  [expr {100.0 * ($macro_area + $cell_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
dict for {kind count} $kinds { puts "$kind: $count" }

# SETUP AT THE SLOW CORNER
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3

# SRAM READ PATHS
# With a built tree, the SRAM clock pin's arrival is printed beside the mean over the registers.
if {[info exists ::env(STAGE_TREE)]} { puts "mean register clock arrival [mean_clock_arrival clk] ns" }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/B_CLK]
  puts "read path of [$inst getName]"
  if {[info exists ::env(STAGE_TREE)]} {
    puts "clock pin arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]"
  }
  report_checks -path_delay max -from $pin -format end -digits 3
}
