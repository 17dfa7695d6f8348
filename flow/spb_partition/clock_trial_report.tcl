source $::env(SPB_ROOT)/flow/lib/session.tcl
source $::env(SPB_ROOT)/flow/lib/skew.tcl
set corner $::env(STAGE_CORNER)
set ::clock_tree_built 1
session_load $::env(STAGE_ODB) $corner $::env(SPB_ROOT)/constraints/spb_partition.func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE CELLS
# The tree is walked from the clk port through buffers and clock gates. Each cell keeps its stage count from the
# port and whether its clock is gated ahead of it.
proc net_length {net dbu} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return 0.0 }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

set cells {}
set sinks {}
set pending [list [list [[$block findBTerm clk] getNet] 0 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net level gated
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[skew_is_buffer $inst] || [string match sg13g2_inv_* $master]} {
      set output [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
    } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      lappend sinks [list $iterm $level $gated]
      continue
    }
    set fanout 0
    set length 0.0
    if {$output ne "NULL"} {
      set fanout [expr {[llength [$output getITerms]] - 1}]
      set length [net_length $output $dbu]
    }
    lappend cells [list $inst $master [expr {$level + 1}] $gated $fanout $length]
    if {$output ne "NULL"} {
      lappend pending [list $output [expr {$level + 1}] [expr {$gated || $master eq "sg13g2_slgcp_1"}]]
    }
  }
}

# TREE BY MASTER
set by_master [dict create]
foreach cell $cells {
  lassign $cell inst master level gated fanout length
  set master_db [$inst getMaster]
  set area [expr {[$master_db getWidth] * double([$master_db getHeight]) / $dbu / $dbu}]
  dict update by_master $master record {
    if {![info exists record]} { set record [dict create count 0 area 0.0 fanout 0 length 0.0 levels {} ahead 0] }
    dict incr record count
    dict set record area [expr {[dict get $record area] + $area}]
    dict incr record fanout $fanout
    dict set record length [expr {[dict get $record length] + $length}]
    dict lappend record levels $level
    if {!$gated} { dict incr record ahead }
  }
}
puts "tree cells by master: count, area um2, ungated, stages from clk, mean fanout, mean net HPWL um"
dict for {master record} [lsort -stride 2 -index 0 $by_master] {
  set count [dict get $record count]
  set levels [dict get $record levels]
  puts [format "  %-16s %6d %10.1f %6d   %2d-%-2d %6.2f %8.1f" $master $count [dict get $record area] \
    [dict get $record ahead] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
    [expr {double([dict get $record fanout]) / $count}] [expr {[dict get $record length] / $count}]]
}
set buffers [lsearch -all -inline -glob -index 1 $cells sg13g2_buf_*]
set unloaded [llength [lsearch -all -index 4 $cells 0]]
puts "tree cells without loads (the builder's dummy loads): $unloaded"
puts "clock buffers [llength $buffers], area [format %.1f [tcl::mathop::+ 0.0 {*}[lmap cell $buffers {
  set master_db [[lindex $cell 0] getMaster]
  expr {[$master_db getWidth] * double([$master_db getHeight]) / $dbu / $dbu}
}]]] um2"

# STAGES TO THE SINKS
set pin_kinds [dict create]
foreach sink $sinks { dict incr pin_kinds [[[lindex $sink 0] getMTerm] getName] }
puts "sink pins by name: $pin_kinds"
set depths [lmap sink $sinks {lindex $sink 1}]
puts "sinks [llength $sinks], stages from clk [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]"
set ungated_sinks [lsearch -all -inline -index 2 $sinks 0]
if {[llength $ungated_sinks]} {
  set depths [lmap sink $ungated_sinks {lindex $sink 1}]
  puts "ungated sinks [llength $ungated_sinks], stages from clk [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]"
}
set delay_buffers [lsearch -all -inline -glob -index 0 [lmap cell $cells {list [[lindex $cell 0] getName] [lindex $cell 1]}] delaybuf_*]
set delay_masters [dict create]
foreach entry $delay_buffers { dict incr delay_masters [lindex $entry 1] }
puts "builder delay buffers [llength $delay_buffers]: $delay_masters"

# POWER AT THE TYPICAL CORNER
# The Clock group holds every cell whose outputs are clock pins, so the tree's buffers and gates with the switching
# of the nets they drive. No activity file is read, so each gate counts as open.
if {$corner eq "typ"} {
  report_power
  set groups [sta::design_power [sta::cmd_scene]]
  puts [format "clock group %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
    [expr {1e3 * [lindex $groups 15]}] [expr {1e3 * [lindex $groups 12]}] [expr {1e3 * [lindex $groups 13]}] \
    [expr {1e3 * [lindex $groups 14]}]]
  set split [dict create]
  foreach cell $cells {
    lassign $cell inst master level gated
    set side [expr {$gated ? "behind gates" : "ahead of gates"}]
    set kind [expr {[string match sg13g2_buf_* $master] ? $master : "gates and others"}]
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    dict set split "$side, $kind" [expr {[dict exists $split "$side, $kind"] ? [dict get $split "$side, $kind"] + $power : $power}]
  }
  set total 0.0
  dict for {key power} [lsort -stride 2 -index 0 $split] {
    puts [format "  %-40s %8.3f mW" $key [expr {1e3 * $power}]]
    set total [expr {$total + $power}]
  }
  puts [format "tree cells total %.3f mW" [expr {1e3 * $total}]]
  exit
}

# HOLD AT THE FAST CORNER
if {$corner eq "fast"} {
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  exit
}

# SETUP AT THE SLOW CORNER
report_worst_slack -max -digits 3
report_tns -digits 3

# INSERTION AND SKEW AT THE SLOW CORNER
# Late arrivals of the rising clock with the SDC's 5% derate, at every register and SRAM clock pin.
set sink_pins [dict create]
foreach sink $sinks {
  set iterm [lindex $sink 0]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  dict set sink_pins $name [lindex $sink 2]
}
set arrivals {}
set gated_arrivals {}
set ungated_arrivals {}
set macro_arrivals {}
dict for {name gated} $sink_pins {
  set pin [get_pins $name]
  set time [skew_arrival $pin]
  if {$time eq ""} continue
  lappend arrivals $time
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macro_arrivals $time
  } elseif {$gated} {
    lappend gated_arrivals $time
  } else {
    lappend ungated_arrivals $time
  }
}
foreach {label values} [list "all sinks" $arrivals "gated registers" $gated_arrivals \
    "ungated registers" $ungated_arrivals "SRAM clock pins" $macro_arrivals] {
  if {![llength $values]} continue
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-18s %5d  insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" $label [llength $values] $low $high \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
}

