# SESSION AT THE TYPICAL CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_db $::env(POWER_ODB)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty $sram_dir/lib/[$master getName]_typ_1p20V_25C.lib
    }
  }
}
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  puts "POWER parasitics placement"
}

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
puts "POWER clock [get_property [get_clocks clk] period] ns, propagated $propagated, $clock_edges edges in $window_ns ns"

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated 0
set unannotated 0
regexp -line {^\s*vcd\s+(\d+)} $annotation -> annotated
regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated
puts "POWER annotated $annotated of [expr {$annotated + $unannotated}] pins"

report_power -digits 4

# CLOCK NETWORK
# Walks from the clk port through tree buffers and gates to the sinks, and marks every cell on the way as ahead of
# the first gate or behind one.
set block [ord::get_db_block]
array set clock_role {}
set queue [list [list [[$block findBTerm clk] getNet] ahead]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net side
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists clock_role($name)]} { continue }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set clock_role($name) sram
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set clock_role($name) gate
      set next behind
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
      set clock_role($name) $side
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
      set clock_role($name) $side
      set next $side
    } else {
      set clock_role($name) other
      puts "POWER clock path through $master $name"
    }
    if {$clock_role($name) in {gate ahead behind} && ![regexp {^sg13g2_(s?df|dl[hl])} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend queue [list [$term getNet] $next]
        }
      }
    }
  }
}

# POWER BY KIND
set keys() {}
set scene [sta::parse_scene keys]
set out [open $::env(POWER_INSTANCES) w]
foreach kind {sram "clock tree, ahead of gates" "clock tree, behind gates" "clock gates" "flops, ungated" \
              "flops, gated" "flops, other clock" logic} {
  set count($kind) 0
  foreach part {internal switching leakage total} { set sum($kind,$part) 0.0 }
}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [[$db_inst getMaster] getName]
  set power [sta::instance_power $inst $scene]
  puts $out "$name $master [lindex $power 3]"

  set role [expr {[info exists clock_role($name)] ? $clock_role($name) : ""}]
  if {[[$db_inst getMaster] isBlock]} {
    set kind sram
  } elseif {$role eq "gate"} {
    set kind "clock gates"
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    set kind [dict get {ahead "flops, ungated" behind "flops, gated" "" "flops, other clock" other "flops, other clock"} $role]
  } elseif {$role eq "ahead"} {
    set kind "clock tree, ahead of gates"
  } elseif {$role eq "behind"} {
    set kind "clock tree, behind gates"
  } else {
    set kind logic
  }
  incr count($kind)
  foreach part {internal switching leakage total} value $power {
    set sum($kind,$part) [expr {$sum($kind,$part) + $value}]
  }
}
close $out

set total 0.0
puts [format "%-28s %7s %10s %10s %10s %10s" "kind, mW" cells internal switching leakage total]
foreach kind {"clock tree, ahead of gates" "clock tree, behind gates" "clock gates" "flops, ungated" "flops, gated" \
              "flops, other clock" logic sram} {
  puts [format "KIND %-23s %7d %10.4f %10.4f %10.4f %10.4f" "$kind:" $count($kind) \
          [expr {$sum($kind,internal) * 1e3}] [expr {$sum($kind,switching) * 1e3}] \
          [expr {$sum($kind,leakage) * 1e3}] [expr {$sum($kind,total) * 1e3}]]
  set total [expr {$total + $sum($kind,total)}]
}
puts [format "POWER total %.6f mW" [expr {$total * 1e3}]]
puts [format "POWER sram %.6f mW" [expr {$sum(sram,total) * 1e3}]]
puts [format "POWER cells %.6f mW" [expr {($total - $sum(sram,total)) * 1e3}]]
