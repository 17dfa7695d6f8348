# CLOCK LEAF NETS OVER THE SLEW LIMIT, a step of the top ECO's final pass (sourced by eco.tcl with the extracted SPEF
# read at each corner; adds the nets that it changes to $clock_nets, which the ECO routes again).
# Sign-off limits the clock slew at the register clock pins to 150 ps at the typical corner. On base-eco2 12 pins broke
# it (up to 198.7 ps, 244.7 ps at slow): the registers of u_dedupe.newest_zone[1]'s two lanes hang on leaf nets whose
# buf_16 drivers sit at one end of a row of sinks up to 1 mm long, since those registers sit beside the logic that they
# serve across the spine. The wire's own resistance sets that slew, so a larger driver does not help. Here, on each
# net with a register or clock-gate clock pin over the limit at the slow corner (typical slew is about 0.8 times the
# slow), the sinks around the farthest one move to a new clock buffer at their centroid; buffers of the tree on the
# same net stay where they are. The far sinks gain the buffer's delay and lose most of the long wire's. The hold
# repair that follows in the same pass sees the buffer but not the split nets' wires, whose extracted parasitics no
# longer match their pins: on base-eco2 it left -0.011 ns behind a split clock gate (u_dedupe.group_entry[11]), which
# is why make signoff runs the final pass a second time, on the first's extracted result.
proc eco_split_clock_nets {limit buffer} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */GATE_N]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {![dict exists $nets [$net getName]] || [lindex [dict get $nets [$net getName]] 1] < $slew} {
      dict set nets [$net getName] [list $net $slew [get_full_name $pin]]
    }
  }
  set changed {}
  dict for {name facts} $nets {
    lassign $facts net slew worst
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      utl::warn FLW 927 "$name: clock slew $slew ns at $worst, but the net has no cell driver; left as it is"
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set sinks {}
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[regexp {_(buf|inv)_} [$master getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    # Up to two groups: the sinks nearer to the farthest one than half its distance from the driver, and then the
    # same again among the rest, if their farthest sink lies at least 0.7 times as far (sinks on both sides).
    set first 0
    for {set group 0} {$group < 2 && [llength $sinks] > 0} {incr group} {
      set far [lindex [lsort -integer -decreasing -index 3 $sinks] 0]
      lassign $far - fx fy farthest
      if {$group == 0} {
        set first $farthest
      } elseif {$farthest < 0.7 * $first} {
        break
      }
      set pins {}
      set rest {}
      set sx 0.0
      set sy 0.0
      foreach sink $sinks {
        lassign $sink iterm x y distance
        if {abs($x - $fx) + abs($y - $fy) >= $farthest / 2.0} {
          lappend rest $sink
          continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          utl::error FLW 928 "$name: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend pins $pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set sinks $rest
      set cx [expr {$sx / [llength $pins] / $micron}]
      set cy [expr {$sy / [llength $pins] / $micron}]
      set load [lindex $pins 0]
      insert_buffer -buffer_cell $buffer -net [get_full_name [get_nets -of_objects $load]] -load_pins $pins \
        -location [list $cx $cy] -buffer_name eco_clock_buf -net_name eco_clock_net
      set new_net [sta::sta_to_db_net [get_nets -of_objects $load]]
      $new_net setSigType CLOCK
      lappend changed $net $new_net
      utl::info FLW 929 [format "%s: clock slew %.3f ns at %s; %d sinks, the farthest %.0f um from the driver, moved to %s at (%.1f, %.1f) um" \
        $name $slew $worst [llength $pins] [expr {double($farthest) / $micron}] $buffer $cx $cy]
    }
  }
  utl::info FLW 930 "clock buffers added: [expr {[llength $changed] / 2}]"
  return $changed
}
foreach net [eco_split_clock_nets 0.15 sg13g2_buf_8] {
  dict set clock_nets [$net getName] $net
}

# FANOUT
# Sign-off holds clock pins to the Liberty fanout limit of 8 too. On the sixth make signoff run three leaf nets of the
# tap tree kept up to 16 sinks (clkbuf_leaf_8_clock_tap_net). The sinks of such a net are shared out by x among new
# buffers at their centroids, so that every sink of the net gains the same buffer delay.
proc eco_split_fanout {limit buffer} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {!$driven || [llength $sinks] <= $limit} continue
    set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    set sorted [lsort -integer -index 1 $sinks]
    set name [$net getName]
    for {set group 0} {$group < $groups} {incr group} {
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach sink [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        lassign $sink iterm x y
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] != 1} {
          utl::error FLW 932 "$name: no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend pins $pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {$sx / [llength $pins] / $micron}]
      set cy [expr {$sy / [llength $pins] / $micron}]
      insert_buffer -buffer_cell $buffer -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] -load_pins $pins \
        -location [list $cx $cy] -buffer_name eco_fanout_buf -net_name eco_fanout_net
      set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
      $new_net setSigType CLOCK
      lappend changed $net $new_net
    }
    utl::info FLW 931 "$name: [llength $sinks] sinks shared out among $groups new $buffer"
  }
  return $changed
}
foreach net [eco_split_fanout 8 sg13g2_buf_8] {
  dict set clock_nets [$net getName] $net
}
