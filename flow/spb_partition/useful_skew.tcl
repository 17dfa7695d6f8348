# USEFUL SKEW
# The tree builder balances the SRAM clock pins and the clock gates against the gated register branches, which left
# the SRAM clocks 0.6 to 0.85 ns behind their capture flops at the slow corner (the plan wants them 0 to 0.5 ns
# ahead) and the clock gates early, so that their enables lose the tree's latency. After the first repair, each clock
# gate that still misses its enable check, and then each SRAM, is moved to another net of its own clock domain: the
# net whose late arrival is nearest the target, nearest the pin among equals. A domain is every net that the gate's
# present root reaches through buffers alone, so the gating of every sink stays as it was.
set block [ord::get_db_block]

proc skew_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  if {$latest eq ""} { return "" }
  return [expr {1e9 * $latest}]
}

# Arrivals are read from the search, which a new parasitics estimate empties.
proc skew_update {} {
  estimate_parasitics -placement
  worst_slack -max
}

proc skew_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Nets of the domain of net, each with the arrival and location of its driver's output.
proc skew_domain {net} {
  set driver [skew_driver $net]
  while {$driver ne "NULL" && [skew_is_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
    set driver [skew_driver $net]
  }
  set domain {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set driver [skew_driver $current]
    if {$driver ne "NULL"} {
      set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set time [skew_arrival [get_pins [$driver getName]/[[$output getMTerm] getName]]]
      lassign [$output getAvgXY] found x y
      if {$time ne ""} { lappend domain [list $current $time $x $y] }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![skew_is_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  return $domain
}

# Moves iterms to the domain net nearest target, within window of it if one is. Returns the net's arrival.
proc skew_move {iterms target window} {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_cost ""
  foreach candidate [skew_domain [[lindex $iterms 0] getNet]] {
    lassign $candidate net time x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set outside [expr {abs($time - $target) > $window}]
    set cost [expr {$outside * 1000.0 + abs($time - $target) * 10.0 + $distance / 100.0}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  lassign $best net time
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$net getName] $time]
}

# CLOCK GATES
skew_update
set gate_moves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set name [$inst getName]
  set slack [get_property [get_pins $name/GATE] slack_max]
  if {$slack >= 0} continue
  set before [skew_arrival [get_pins $name/CLK]]
  set target [expr {$before - $slack + 0.1}]
  lassign [skew_move [list [$inst findITerm CLK]] $target 0.1] net time
  utl::info FLW 962 [format "%s: enable slack %.3f ns, clock %.3f ns moved to %s at %.3f ns" $name $slack $before $net $time]
  incr gate_moves
  skew_update
}
utl::info FLW 963 "clock gates moved: $gate_moves"

# SRAM CLOCK PINS
# The capture flops are the registers that B_DOUT reaches through buffers.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set captures {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[skew_is_buffer $load_inst] || [string match sg13g2_dlygate* [[$load_inst getMaster] getName]]} {
        set output [[$load_inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[$load_inst findITerm CLK] ne "NULL"} {
        dict set captures [$load_inst getName] [get_pins [$load_inst getName]/CLK]
      }
    }
  }
  if {![dict size $captures]} {
    utl::error FLW 964 "$name: no capture flops found"
  }
  set total 0.0
  dict for {capture pin} $captures { set total [expr {$total + [skew_arrival $pin]}] }
  set capture_time [expr {$total / [dict size $captures]}]
  set before [skew_arrival [get_pins $name/B_CLK]]
  lassign [skew_move [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]] [expr {$capture_time - 0.25}] 0.15] net time
  utl::info FLW 965 [format "%s: clock %.3f ns, capture flops %.3f ns, moved to %s at %.3f ns" \
    $name $before $capture_time $net $time]
  skew_update
}

# UNLOADED BUFFERS
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![skew_is_buffer $inst]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set changed 1
  }
}
utl::info FLW 966 "clock buffers left without loads and removed: $removed"
estimate_parasitics -placement
