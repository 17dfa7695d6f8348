# STRICT ANTENNA ITEMS BY CELL (with flow/checks/antenna/cells.py)
# Reads the points that cells.py wrote from the strict check's report (one line: x y ratio, in microns of the top),
# finds the standard cell whose outline holds each point, and writes for each such cell its input nets, the driver
# of each and the diodes on it. Run twice (cells.sh): on the top (ANTENNA_LEVEL=top), where a point inside a
# partition is taken into the partition's frame and written to ANTENNA_CELLS.inside, and then on the partition's
# database (ANTENNA_LEVEL=partition), which reads that file.
# Environment: ANTENNA_LEVEL, ANTENNA_ODB, ANTENNA_POINTS (top only), ANTENNA_CELLS (appended to).
proc antenna_cells_index {block} {
  set cells {}
  set fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set entry [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$master isFiller] || [string match *decap* [$master getName]]} { lappend fill $entry } else { lappend cells $entry }
  }
  # Fill and decap cells last, so that a point on a shared edge goes to the logic cell.
  return [concat $cells $fill]
}
proc antenna_cells_find {cells x y} {
  foreach cell $cells {
    lassign $cell inst x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $inst }
  }
  return NULL
}
proc antenna_cells_describe {inst} {
  set out {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set driver port
    set diodes 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[[$other_inst getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
      if {[$other isOutputSignal]} {
        set driver [expr {[[$other_inst getMaster] isBlock] ? "partition" : "cell"}]
      }
    }
    lappend out "[[$iterm getMTerm] getName]=[$net getName]/$driver/diodes=$diodes"
  }
  return [join $out ","]
}

read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set cells [antenna_cells_index $block]
set found {}
if {$::env(ANTENNA_LEVEL) eq "top"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
  }
  set inside [open $::env(ANTENNA_CELLS).inside w]
  set channel [open $::env(ANTENNA_POINTS)]
  set points 0
  set moved 0
  while {[gets $channel point] >= 0} {
    incr points
    lassign $point x y ratio
    set dx [ord::microns_to_dbu $x]
    set dy [ord::microns_to_dbu $y]
    set holder ""
    foreach partition $partitions {
      set box [$partition getBBox]
      if {$dx >= [$box xMin] && $dx <= [$box xMax] && $dy >= [$box yMin] && $dy <= [$box yMax]} { set holder $partition }
    }
    if {$holder eq ""} {
      set inst [antenna_cells_find $cells $dx $dy]
      if {$inst eq "NULL"} { utl::error FLW 930 "strict antenna point $x $y: no top cell holds it" }
      lappend found [list top [$inst getName] [[$inst getMaster] getName] $ratio [antenna_cells_describe $inst]]
      continue
    }
    # The partition's frame: the point less the instance's lower left corner, mirrored as the instance is.
    set box [$holder getBBox]
    switch [$holder getOrient] {
      R0 { set lx [expr {$dx - [$box xMin]}]; set ly [expr {$dy - [$box yMin]}] }
      MX { set lx [expr {$dx - [$box xMin]}]; set ly [expr {[$box yMax] - $dy}] }
      MY { set lx [expr {[$box xMax] - $dx}]; set ly [expr {$dy - [$box yMin]}] }
      R180 { set lx [expr {[$box xMax] - $dx}]; set ly [expr {[$box yMax] - $dy}] }
      default { utl::error FLW 933 "[$holder getName]: orientation [$holder getOrient] not handled" }
    }
    puts $inside "[$holder getName] $lx $ly $ratio"
    incr moved
  }
  close $channel
  close $inside
  utl::info FLW 932 "$points strict antenna points: [llength $found] on top cells, $moved inside partitions"
} else {
  set channel [open $::env(ANTENNA_CELLS).inside]
  while {[gets $channel point] >= 0} {
    lassign $point holder lx ly ratio
    set inst [antenna_cells_find $cells $lx $ly]
    if {$inst eq "NULL"} { utl::error FLW 931 "strict antenna point in $holder at $lx $ly: no partition cell holds it" }
    lappend found [list $holder [$inst getName] [[$inst getMaster] getName] $ratio [antenna_cells_describe $inst]]
  }
  close $channel
  utl::info FLW 934 "[llength $found] strict antenna points on partition cells"
}
set channel [open $::env(ANTENNA_CELLS) a]
foreach row $found { puts $channel [join $row "\t"] }
close $channel
