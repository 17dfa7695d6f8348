set failures 0
proc check {passed item detail} {
  global failures
  if {$passed} {
    puts "CHECK PASS $item: $detail"
  } else {
    puts "CHECK FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "$failures failed"
    exit 1
  }
  exit 0
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set odb [setting CHECK_ODB]
if {$odb eq "" || ![file exists $odb] || [file size $odb] == 0} {
  check 0 inputs "no database ([expr {$odb eq "" ? "CHECK_ODB unset" : $odb}])"
  finish
}
if {[catch {read_db $odb} message]} {
  check 0 inputs "$odb: $message"
  finish
}
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
proc um2 {master} { expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu} }
puts "$level from $odb"

# CELL AREA
# Hold buffers are the cells that repair_timing -hold inserts, which it names hold<N>. Delay cells under other
# names are counted apart, so that a change of naming shows up here instead of passing unseen.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_masters [dict create]
set other_delay 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    lappend macros $inst
    continue
  }
  if {![$master isCore] || [$master isFiller]} continue
  set area [um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    incr other_delay
  }
}
if {$cell_area <= 0.0} {
  check 0 cells/$level "no standard cells in $odb"
  finish
}
puts "hold buffers by cell: [expr {[dict size $hold_masters] ? $hold_masters : "none"}]; delay cells under other names: $other_delay"

# HOLD BUFFERS
set hold_limit [setting CHECK_HOLD_AREA_LIMIT 10.0]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
check [expr {$hold_share < $hold_limit}] hold_buffers/$level \
  [format "%.2f%% (%.0f of %.0f um2 of standard cells), limit under %.1f%%" $hold_share $hold_area $cell_area $hold_limit]

# UTILIZATION
# The partition outline is sized for 52% with its SRAMs. The top has no target of its own, so its figure is printed only.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_text [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$level eq "spb_partition"} {
  set target [setting CHECK_UTILIZATION_TARGET 52.0]
  set tolerance [setting CHECK_UTILIZATION_TOLERANCE 5.0]
  check [expr {abs($utilization - $target) <= $tolerance}] utilization/$level "$utilization_text, target $target +- $tolerance"
} else {
  puts "utilization/$level: $utilization_text"
}

# CHANNELS
# At the top every partition is measured to its neighbour in the same row and to the die edge on each free side.
# The gap between the rows is the spine, which holds the top's logic and is no channel.
if {$level eq "chamoli_spb"} {
  set channel_limit [setting CHECK_CHANNEL_LIMIT 40.0]
  set die [$block getDieArea]
  set boxes [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "spb_partition"} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  check [expr {[lsort [dict keys $boxes]] eq {u_part0 u_part1 u_part2 u_part3}}] partitions "[lsort [dict keys $boxes]]"
  set edges [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set channels [dict create]
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set west [expr {$x0 - [lindex $edges 0]}]
    set west_by edge
    set east [expr {[lindex $edges 2] - $x1}]
    set east_by edge
    set south [expr {$y0 - [lindex $edges 1]}]
    set north [expr {[lindex $edges 3] - $y1}]
    dict for {other obox} $boxes {
      if {$other eq $name} continue
      lassign $obox ox0 oy0 ox1 oy1
      if {$oy0 < $y1 && $y0 < $oy1} {
        if {$ox1 <= $x0 && $x0 - $ox1 < $west} { set west [expr {$x0 - $ox1}]; set west_by $other }
        if {$ox0 >= $x1 && $ox0 - $x1 < $east} { set east [expr {$ox0 - $x1}]; set east_by $other }
      }
      if {$ox0 < $x1 && $x0 < $ox1} {
        if {$oy1 <= $y0} { set south "" }
        if {$oy0 >= $y1} { set north ""; puts "spine between $name and $other is no channel" }
      }
    }
    foreach side {west east south north} {
      set gap [set $side]
      if {$gap eq ""} continue
      set by [expr {$side in {west east} ? [set ${side}_by] : "edge"}]
      set key [expr {$by eq "edge" ? "$name-$side-edge" : [join [lsort [list $name $by]] -]}]
      dict set channels $key [expr {$gap / double($dbu)}]
    }
  }
  dict for {key width} $channels {
    check [expr {$width >= 0.0 && $width <= $channel_limit}] channel/$key [format "%.2f um, limit %.1f" $width $channel_limit]
  }
}
finish
