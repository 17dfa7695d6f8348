source $::env(SPB_ROOT)/flow/lib/session.tcl
session_load $::env(POWER_ODB) typ $::env(POWER_SDC)

# CLOCK RATE
# The tool gives clock pins ahead of the first clock gate the full rate of the SDC clock, whatever the VCD holds.
# The top's root gate can stop this branch, so clk is redefined with the mean period seen on the pin in the window.
# A branch that never runs gets twice the window, one transition in all, which is negligible.
set clock_edges $::env(POWER_CLOCK_EDGES)
set window_ns $::env(POWER_WINDOW_NS)
set propagated [get_property [get_clocks clk] is_propagated]
create_clock -name clk -period [expr {$clock_edges > 0 ? $window_ns / $clock_edges : 2.0 * $window_ns}] [get_ports clk]
if {$propagated} {
  set_propagated_clock [get_clocks clk]
}
puts "power clock period [get_property [get_clocks clk] period] ns, propagated $propagated, $clock_edges edges in $window_ns ns"

# ACTIVITY
read_vcd -scope chamoli_spb_power/bench/dut/u_part0 $::env(POWER_VCD)
report_activity_annotation

# POWER
report_power -digits 4

# FLOPS BEHIND A CLOCK GATE
# Walks from a clock pin up through tree buffers and inverters to a gate or to the clk port.
proc clock_source {iterm} {
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return port }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return gate }
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set input $term }
    }
    if {$input eq ""} { return port }
    set iterm $input
  }
}

# INSTANCES BY KIND AND UNIT
# Pins whose activity is not taken from the VCD are counted by origin (clock, propagated or unknown).
set keys() {}
set scene [sta::parse_scene keys]
set out [open $::env(POWER_INSTANCES) w]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set ref [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  puts $out "$ref $power $name"
  if {[string match RM_* $ref]} { continue }

  set unit unnamed
  regexp {^([^.]+)\.} $name -> unit
  if {[string match sg13g2_sdfrbpq* $ref]} {
    set kind [expr {[clock_source [[sta::sta_to_db_inst $inst] findITerm CLK]] eq "gate" ? "flops, gated" : "flops, ungated"}]
  } elseif {$ref eq "sg13g2_slgcp_1"} {
    set kind "clock gates"
  } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $name]} {
    set input ""
    foreach term [[sta::sta_to_db_inst $inst] getITerms] {
      if {[$term isInputSignal]} { set input $term }
    }
    set kind [expr {[clock_source $input] eq "gate" ? "clock tree, behind gates" : "clock tree, ahead of gates"}]
  } elseif {[string match hold* $name]} {
    set kind "hold buffers"
  } else {
    set kind logic
  }
  foreach key [list "KIND $kind" "UNIT $unit, $kind"] {
    if {![info exists group($key)]} { set group($key) 0.0 }
    set group($key) [expr {$group($key) + [lindex $power 3]}]
  }
  foreach pin [get_pins -of_objects $inst] {
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ne "vcd"} { incr elsewhere($kind|$origin) }
  }
}
close $out
foreach key [lsort [array names group]] {
  puts [format "%s: %.4f mW" $key [expr {$group($key) * 1e3}]]
}
foreach key [lsort [array names elsewhere]] {
  lassign [split $key |] kind origin
  puts "ORIGIN $kind ($origin): $elsewhere($key) pins"
}

# CLOCK GATES BY UNIT
# Share of clock cycles in which the gates of a unit pass an edge, from the VCD density of their outputs.
set cycle_ns [expr {$clock_edges > 0 ? $window_ns / $clock_edges : 8.3167}]
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set unit unnamed
  regexp {^([^.]+)\.} [get_full_name $gate] -> unit
  set density [lindex [get_property [get_pins -of_objects $gate -filter "direction == output"] activity] 0]
  lappend open($unit) [expr {$density * $cycle_ns * 1e-9 / 2.0}]
}
foreach unit [lsort [array names open]] {
  set sum 0.0
  foreach fraction $open($unit) { set sum [expr {$sum + $fraction}] }
  puts [format "GATES %s: %d gates, open %.1f%% of cycles" $unit [llength $open($unit)] [expr {100.0 * $sum / [llength $open($unit)]}]]
}
