set failures 0
proc report {ok target text} {
  global failures
  if {$ok} {
    puts "pass  $target: $text"
  } else {
    puts "FAIL  $target: $text"
    incr failures
  }
}

# INPUTS
# CHECK_ODB names the placed database, CHECK_VARS the vars.tcl that ORFS
# writes for the same flow.
foreach name {CHECK_ODB CHECK_VARS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  setup: $name names no file"
    puts "CHECK FAIL"
    exit 1
  }
}
# A few lines of vars.tcl carry quotes that Tcl can't read; none is needed here.
set vars [open $::env(CHECK_VARS)]
foreach line [split [read $vars] "\n"] {
  catch {eval $line}
}
close $vars
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts "check $level in $::env(CHECK_ODB), die $die_width x $die_height um"

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc layer_number {name} { return [[[ord::get_db_tech] findLayer $name] getRoutingLevel] }

# TARGETS
# Partition outline from the plan, the same at either level.
set outline_ratio 1.5
set outline_tolerance 0.02
if {$level eq "chamoli_spb"} {
  set top_signal_layer TopMetal1
  set top_supply_layer TopMetal2
  set spine_target 500.0
  set spine_tolerance 5.0
  set channel_limit 40.0
  set keepout $::env(TOP_HALO)
  set chain_count 8
} elseif {$level eq "spb_partition"} {
  set top_signal_layer Metal5
  set top_supply_layer TopMetal1
  set utilization_target 52.0
  set utilization_tolerance 5.0
  set tree_growth 1.21
  set keepout [expr {[info exists ::env(PARTITION_KEEPOUT)] ? $::env(PARTITION_KEEPOUT) : 10.0}]
  set chain_count 2
} else {
  puts "FAIL  setup: no targets for a design named $level"
  puts "CHECK FAIL"
  exit 1
}

# INSTANCES
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set unplaced [llength [lsearch -all -inline -not -exact [lmap inst [concat $macros $cells] {$inst isPlaced}] 1]]
report [expr {$unplaced == 0}] placed "[llength $cells] cells and [llength $macros] macros, $unplaced unplaced"

# MACROS
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  report [expr {$on_grid && $fixed}] macro/[$inst getName] \
    "at [um [$box xMin]] [um [$box yMin]], [$inst getOrient], [$inst getPlacementStatus]"
}

if {$level eq "chamoli_spb"} {
  set partitions {}
  foreach inst $macros {
    if {[regexp {u_part(\d)$} [$inst getName] -> zone]} { dict set partitions $zone $inst }
  }
  report [expr {[lsort [dict keys $partitions]] eq {0 1 2 3}}] partitions "zones [lsort [dict keys $partitions]]"
  if {[dict size $partitions] != 4} {
    puts "CHECK FAIL"
    exit 1
  }
  set master [[dict get $partitions 0] getMaster]
  set part_width [um [$master getWidth]]
  set part_height [um [$master getHeight]]
  set ratio [expr {$part_width / $part_height}]
  report [expr {abs($ratio - $outline_ratio) <= $outline_tolerance}] outline \
    "partition $part_width x $part_height um, ratio [format %.3f $ratio]"

  # Zones 0 and 1 in the south row in R0, 2 and 3 in the north row mirrored in X.
  dict for {zone inst} $partitions {
    set box [$inst getBBox]
    set west_column [expr {$zone % 2 == 0}]
    set south_row [expr {$zone < 2}]
    set orient [$inst getOrient]
    set row_ok [expr {$south_row ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    set expected [expr {$south_row ? "R0" : "MX"}]
    report [expr {$row_ok && $orient eq $expected}] orientation/u_part$zone \
      "[expr {$south_row ? "south" : "north"}] row, $orient against $expected"
    dict set boxes $zone [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  foreach {west east} {0 1 2 3} {
    set channel [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
    report [expr {$channel > 0 && $channel <= $channel_limit}] channel/$west-$east "[format %.2f $channel] um, limit $channel_limit"
  }
  set spine_bottom [expr {max([lindex [dict get $boxes 0] 3], [lindex [dict get $boxes 1] 3])}]
  set spine_top [expr {min([lindex [dict get $boxes 2] 1], [lindex [dict get $boxes 3] 1])}]
  set spine [expr {$spine_top - $spine_bottom}]
  report [expr {abs($spine - $spine_target) <= $spine_tolerance}] spine "[format %.2f $spine] um high, target $spine_target"

  # UTILIZATION AND KEEP-OUTS
  # The top's cells belong in the spine, one keep-out clear of the port edges.
  set low [expr {$spine_bottom + $keepout}]
  set high [expr {$spine_top - $keepout}]
  set outside 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[um [$box yMin]] < $low - 1e-6 || [um [$box yMax]] > $high + 1e-6} { incr outside }
  }
  report [expr {$outside == 0}] keepout "$outside cells outside the spine's $low to $high um"
  set utilization [expr {100.0 * $cell_area / ($die_width * ($high - $low))}]
  set density_limit [expr {100.0 * $::env(PLACE_DENSITY)}]
  report [expr {$utilization <= $density_limit}] utilization \
    "spine [format %.1f $utilization]% of $low to $high um, limit $density_limit% (PLACE_DENSITY)"
} else {
  set width_ratio [expr {$die_width / $die_height}]
  report [expr {abs($width_ratio - $outline_ratio) <= $outline_tolerance}] outline \
    "$die_width x $die_height um, ratio [format %.3f $width_ratio]"
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  # The 52% target holds for the finished partition. Before the tree, the cell area is scaled by the growth
  # that the clock tree trial measured (doc/physical.rst), so a placed database is judged by its projection.
  set tree_built 0
  foreach inst $cells {
    if {[string match clkbuf_* [$inst getName]]} {
      set tree_built 1
      break
    }
  }
  set growth [expr {$tree_built ? 1.0 : $tree_growth}]
  set utilization [expr {100.0 * ($cell_area * $growth + $macro_area) / ($die_width * $die_height)}]
  set basis [expr {$tree_built ? "measured" : "projected with [format %.2f $growth] for the tree"}]
  report [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    "[format %.1f $utilization]% with SRAMs, $basis, target $utilization_target% +- $utilization_tolerance"

  # Each SRAM stands flush in a corner, its pin edge facing the die's horizontal centre line.
  report [expr {[llength $macros] == 4}] srams "[llength $macros] SRAMs"
  set centre_y [expr {$die_height / 2.0}]
  foreach inst $macros {
    set box [$inst getBBox]
    set flush_x [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
    set flush_y [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
    set master [$inst getMaster]
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set pin_box [$mterm getBBox]
      set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr count
    }
    # In the master's frame, then flipped by MX and R180.
    set pins_low [expr {$count && $sum / $count < [$master getHeight] / 2.0}]
    if {[$inst getOrient] in {MX R180}} { set pins_low [expr {!$pins_low}] }
    set middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pins_y [expr {$pins_low ? [um [$box yMin]] : [um [$box yMax]]}]
    set facing [expr {($pins_y - $middle) * ($centre_y - $middle) > 0}]
    report [expr {$flush_x && $flush_y && $facing}] orientation/[$inst getName] \
      "[$inst getOrient], pins at y [format %.1f $pins_y] against centre [format %.1f $middle]"
  }

  set near 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      set gap [expr {$keepout * $dbu}]
      if {[$box xMax] > [$mbox xMin] - $gap && [$box xMin] < [$mbox xMax] + $gap &&
          [$box yMax] > [$mbox yMin] - $gap && [$box yMin] < [$mbox yMax] + $gap} {
        incr near
        break
      }
    }
  }
  report [expr {$near == 0}] keepout "$near cells within $keepout um of an SRAM"
}

# PIN SIDES
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set placed 0
  set where none
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$bpin getBBox]
    set placed 1
    if {[$box xMin] == [$die xMin]} {
      set where west
    } elseif {[$box xMax] == [$die xMax]} {
      set where east
    } elseif {[$box yMax] == [$die yMax]} {
      set where north
    } elseif {[$box yMin] == [$die yMin]} {
      set where south
    } else {
      set where inside
    }
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  }
  if {$level eq "chamoli_spb"} {
    set expected [expr {[string match point_* $name] || [string match scan_out* $name] ? "east" : "west"}]
    set ok [expr {$where eq $expected && $pin_y > $spine_bottom && $pin_y < $spine_top}]
  } else {
    set expected north
    set ok [expr {$where eq "north"}]
  }
  if {!$ok} {
    report 0 pins/$name "on the [expr {$placed ? $where : "unplaced"}] side, expected $expected"
  }
  dict incr sides $where
  if {$placed && [layer_number $layer] > [layer_number $top_signal_layer]} {
    report 0 layers/$name "pin on $layer, above $top_signal_layer"
  }
}
report 1 pins "sides [dict get $sides]"

if {$level eq "spb_partition"} {
  # The port segment lies between the two north SRAMs.
  set west_edge 0.0
  set east_edge $die_width
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] != [$die yMax]} continue
    if {[$box xMin] == [$die xMin]} { set west_edge [um [$box xMax]] } else { set east_edge [um [$box xMin]] }
  }
  set stray 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[um [$box xMin]] < $west_edge || [um [$box xMax]] > $east_edge} { incr stray }
    }
  }
  report [expr {$stray == 0}] pins/segment "$stray pins outside $west_edge to $east_edge um"
}

# ROUTING LAYERS
set flow_max $::env(MAX_ROUTING_LAYER)
report [expr {$flow_max eq $top_signal_layer}] layers/flow "MAX_ROUTING_LAYER $flow_max, target $top_signal_layer"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > [layer_number $top_signal_layer]} {
      incr high_wires
      break
    }
  }
}
report [expr {$high_wires == 0}] layers/wires "$high_wires signal nets above $top_signal_layer"
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    report 0 layers/$net_name "no supply net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
set highest ""
foreach layer [dict keys $supply_layers] {
  if {$highest eq "" || [layer_number $layer] > [layer_number $highest]} { set highest $layer }
}
report [expr {$highest eq $top_supply_layer}] layers/supply "grid on [lsort [dict keys $supply_layers]], top $top_supply_layer"

# TAPS
# Five TopMetal2 taps per edge at x = (i + 0.5) x width / 5: VDD at even i on
# the north edge and odd i on the south edge, VSS the other way round.
if {$level eq "chamoli_spb"} {
  foreach net_name {VDD VSS} {
    set boxes_of($net_name) {}
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes_of($net_name) [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
    }
  }
  for {set i 0} {$i < 5} {incr i} {
    set x [expr {($i + 0.5) * $die_width / 5}]
    foreach edge {north south} {
      set net_name [expr {($i % 2 == 0) == ($edge eq "north") ? "VDD" : "VSS"}]
      set found 0
      foreach entry $boxes_of($net_name) {
        lassign $entry layer x0 y0 x1 y1
        set at_edge [expr {$edge eq "north" ? $y0 > $die_height - 100.0 : $y1 < 100.0}]
        if {$layer eq "TopMetal2" && $x0 <= $x && $x <= $x1 && $at_edge} { set found 1 }
      }
      report $found taps/$edge/$i "$net_name at x [format %.2f $x]"
    }
  }
  foreach net_name {VDD VSS} {
    report [expr {[llength $boxes_of($net_name)] == 5}] taps/$net_name "[llength $boxes_of($net_name)] pins"
  }
}

# SCAN CHAINS
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}
proc is_flop {inst} { return [string match sg13g2_*df* [[$inst getMaster] getName]] }
proc is_repeater {inst} { return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] }
proc is_lockup {inst} { return [string match sg13g2_dl?rq_* [[$inst getMaster] getName]] }
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}
proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The chain elements that a net reaches, through repeaters: scan inputs of
# flops, lockup latches and partitions, and scan output ports.
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_lockup $inst] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d)\]$} $pin -> index]} {
        lappend found [list block $inst $index]
      } elseif {[is_repeater $inst]} {
        lappend pending [single_output $inst]
      }
    }
  }
  return $found
}

# The port that drives a net, back through repeaters.
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} { set next [$input getNet] }
        }
      }
    }
    set net $next
  }
  return ""
}

set on_chain {}
for {set k 0} {$k < $chain_count} {incr k} {
  set start [$block findBTerm "scan_in\[$k\]"]
  if {$start eq "NULL"} {
    report 0 chains/$k "no port scan_in\[$k\]"
    continue
  }
  set net [$start getNet]
  set path {}
  set flops 0
  set bad_enable 0
  set ending ""
  while {$ending eq ""} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {[lindex $load 1] getName}]
      set ending "[llength $loads] chain loads after [llength $path] elements [lrange $names 0 3]"
      break
    }
    lassign [lindex $loads 0] kind object index
    switch $kind {
      port {
        set ending [$object getName]
      }
      flop {
        if {[dict exists $on_chain [$object getName]]} {
          set ending "a loop at [$object getName]"
          break
        }
        dict set on_chain [$object getName] $k
        incr flops
        lappend path flop
        if {[driving_port [[$object findITerm SCE] getNet]] ne "scan_en"} { incr bad_enable }
        set net [output_net $object Q]
      }
      lockup {
        lappend path lockup
        set net [output_net $object Q]
      }
      block {
        lappend path "[$object getName]/$index"
        set net [output_net $object "scan_out\[$index\]"]
      }
    }
  }

  set blocks [lsearch -all -inline -glob $path u_part*]
  if {$level eq "chamoli_spb"} {
    set expected_block "u_part[expr {$k / 2}]/[expr {$k % 2}]"
    set ok [expr {$ending eq "scan_out\[$k\]" && $blocks eq [list $expected_block]
                  && [lindex $path 0] eq $expected_block && $flops > 0 && $bad_enable == 0}]
    report $ok chains/$k "scan_in\[$k\] through $blocks and $flops top flops to $ending, $bad_enable flops off scan_en"
  } else {
    set ok [expr {$ending eq "scan_out\[$k\]" && $flops > 0 && $bad_enable == 0}]
    report $ok chains/$k "scan_in\[$k\] through $flops flops to $ending, $bad_enable flops off scan_en"
  }
}
set off_chain 0
foreach inst $cells {
  if {[is_flop $inst] && ![dict exists $on_chain [$inst getName]]} { incr off_chain }
}
report [expr {$off_chain == 0}] chains/flops "[dict size $on_chain] flops on chains, $off_chain off every chain"

if {$failures} {
  puts "CHECK FAIL: $failures targets missed"
  exit 1
}
puts "CHECK PASS"
