# FLAT SESSION AT THE TYPICAL CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set partitions {u_part0 u_part1 u_part2 u_part3}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_PARTITION_NETLIST)
link_design chamoli_spb

# LINK
set found [lsort [lmap inst [get_cells -quiet -filter "ref_name == spb_partition" *] {get_full_name $inst}]]
set srams [get_cells -hierarchical -quiet -filter "ref_name == $sram" *]
set unbound 0
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} { incr unbound }
}
puts "POWER link partitions [join $found ,] srams [llength $srams] unbound $unbound"
if {$found ne $partitions || [llength $srams] != 16 || $unbound > 0} {
  puts "POWER error the flat link is incomplete"
  exit 1
}

# PARASITICS
# The two SPEFs are not joined at the partition pins. A port net keeps the driver's side only, which leaves out
# the partition's side of the top's nets into it and the top's side of its outputs.
read_spef $::env(POWER_TOP_SPEF)
foreach part $partitions {
  read_spef -path $part $::env(POWER_PARTITION_SPEF)
}
puts "POWER parasitics $::env(POWER_TOP_SPEF) $::env(POWER_PARTITION_SPEF)"
read_sdc $::env(POWER_SDC)

# ACTIVITY
# The clk port runs at the SDC period in every run. Everything behind the top's root gates takes the dump.
# The window leaves out the SRAM model's real variables, which read_vcd cannot parse, and counts them.
set summary [open $::env(POWER_WINDOW_SUMMARY)]
set dropped [lindex [split [read -nonewline $summary] \n] 1]
close $summary
if {![regexp {^dropped real (\d+) (\d+)$} $dropped -> real_vars real_changes]} {
  puts "POWER error $::env(POWER_WINDOW_SUMMARY) has no count of dropped variables"
  exit 1
}
puts "POWER window dropped $real_vars real variables with $real_changes value changes"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated 0
set unannotated 0
regexp -line {^\s*vcd\s+(\d+)} $annotation -> annotated
regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated
puts "POWER annotated $annotated of [expr {$annotated + $unannotated}] pins"

report_power -digits 4

# POWER BY LEVEL AND KIND
set keys() {}
set scene [sta::parse_scene keys]
set kinds {"clock tree" "clock gates" flops logic sram}
foreach level [concat top $partitions] {
  foreach kind $kinds {
    set count($level,$kind) 0
    set sum($level,$kind) 0.0
  }
}
set out [open $::env(POWER_INSTANCES) w]
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} { continue }
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set level [expr {[regexp {^(u_part[0-9]+)/} $name -> part] ? $part : "top"}]
  set power [lindex [sta::instance_power $inst $scene] 3]
  puts $out "$name $master $power"

  if {$master eq $sram} {
    set kind sram
  } elseif {[get_property $inst is_clock_gate]} {
    set kind "clock gates"
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    set kind flops
  } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|mux2)} $master]
            && [llength [get_property [get_pins -of_objects $inst -filter "direction == output"] clocks]] > 0} {
    set kind "clock tree"
  } else {
    set kind logic
  }
  incr count($level,$kind)
  set sum($level,$kind) [expr {$sum($level,$kind) + $power}]
}
close $out

set total 0.0
foreach level [concat top $partitions] {
  set cells 0.0
  foreach kind $kinds {
    puts [format "KIND %s %s: %d %.6f" $level $kind $count($level,$kind) [expr {$sum($level,$kind) * 1e3}]]
    if {$kind ne "sram"} { set cells [expr {$cells + $sum($level,$kind)}] }
  }
  puts [format "POWER %s cells %.6f mW" $level [expr {$cells * 1e3}]]
  puts [format "POWER %s sram %.6f mW" $level [expr {$sum($level,sram) * 1e3}]]
  set total [expr {$total + $cells + $sum($level,sram)}]
}
puts [format "POWER total %.6f mW" [expr {$total * 1e3}]]
