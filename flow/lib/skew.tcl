# USEFUL SKEW
# A clock pin is moved to another net of its own clock domain, the net whose late arrival is nearest a target. A
# domain is every net that the pin's present root reaches through buffers alone, so the gating of every sink stays
# as it was.

# Arrivals are read from the search, which a new parasitics estimate empties.
proc skew_update {} {
  estimate_parasitics -placement
  worst_slack -max
}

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
      foreach output [$driver getITerms] {
        if {![$output isOutputSignal]} continue
        set time [skew_arrival [get_pins [$driver getName]/[[$output getMTerm] getName]]]
        lassign [$output getAvgXY] found x y
        if {$time ne ""} { lappend domain [list $current $time $x $y] }
      }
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

# Moves iterms to the domain net nearest target, within window of it if one is, nearest the pin among equals.
# Returns the net and its arrival.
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

# The capture flops of an SRAM: the registers that its read data (B_DOUT) reaches through buffers and delay cells.
# Returns their clock pins, empty for a block without read data.
proc skew_sram_captures {inst} {
  set captures [dict create]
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
  dict values $captures
}

# Moves the clock pins of each SRAM whose capture flops' lead has left lead_min to lead_max (ns) to the net of its
# own clock domain nearest lead ahead of their mean arrival. Arrivals come from the search as it stands.
proc skew_sram_leads {lead lead_min lead_max} {
  set moves 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set captures [skew_sram_captures $inst]
    if {![llength $captures]} continue
    set arrivals [lmap pin $captures {skew_arrival $pin}]
    set clock [skew_arrival [get_pins [$inst getName]/B_CLK]]
    set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - $clock}]
    set latest [expr {[tcl::mathfunc::max {*}$arrivals] - $clock}]
    if {$earliest >= $lead_min && $latest <= $lead_max} {
      utl::info FLW 946 [format "%s: clock %.3f ns, capture flops lead by %.3f to %.3f ns" \
        [$inst getName] $clock $earliest $latest]
      continue
    }
    set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    lassign [skew_move [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]] [expr {$mean - $lead}] 0.1] net time
    sta::worst_slack -max
    utl::info FLW 947 [format "%s: clock %.3f ns, capture flops lead by %.3f to %.3f ns; moved to %s at %.3f ns" \
      [$inst getName] $clock $earliest $latest $net $time]
    incr moves
  }
  return $moves
}
