set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# PORT ORDER
# West to east along the north edge: hits by plane, release and flush, clock and reset, points by lane, status, scan.
proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return 0
}

set keyed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set index [bus_index $name]
  switch -glob -- $name {
    hit_word*  { set key [list 0 [expr {$index / 32}] 2 $index] }
    hit_valid* { set key [list 0 $index 0 0] }
    hit_band*  { set key [list 0 $index 1 0] }
    rel_*      { set key [list 1 0 0 0] }
    cfg_*      { set key [list 2 0 0 0] }
    clk        { set key [list 3 0 0 0] }
    rst_n      { set key [list 4 0 0 0] }
    sp_valid*  { set key [list 5 $index 0 0] }
    sp_word*   { set key [list 5 [expr {$index / 48}] 1 $index] }
    busy       { set key [list 6 0 0 0] }
    stat_*     { set key [list 7 0 0 0] }
    scan_*     { set key [list 8 0 0 0] }
    default    { utl::error FLW 901 "port $name has no place in the partition's pin order" }
  }
  lappend keyed [list {*}$key $name]
}
set ordered [lsort -dictionary -index end $keyed]
# Tcl sorts are stable, so sorting from the last key to the first orders by all four.
foreach position {3 2 1 0} { set ordered [lsort -integer -index $position $ordered] }

# SEGMENT BETWEEN THE NORTH SRAMS
# The SRAMs stand flush in the north corners, so the port segment is the gap between them less a 10 um margin each side.
set macro_width 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { set macro_width [expr {max($macro_width, [$master getWidth] / double($dbu))}] }
}
set margin 10.0
set west [expr {$macro_width + $margin}]
set east [expr {[$die xMax] / double($dbu) - $macro_width - $margin}]
set north [expr {[$die yMax] / double($dbu)}]
set count [llength $ordered]
set step [expr {($east - $west) / ($count - 1)}]
set track 0.48

# PLACEMENT
# Neighbouring pins alternate between Metal2 and Metal4, so pins on one layer stand at least two tracks apart.
set layers {Metal2 Metal4}
for {set slot 0} {$slot < $count} {incr slot} {
  set name [lindex $ordered $slot end]
  set x [expr {round(($west + $slot * $step) / $track) * $track}]
  set layer [lindex $layers [expr {$slot % 2}]]
  place_pin -pin_name $name -layer $layer -location [list $x $north] -pin_size {0.20 1.00} -force_to_die_boundary
}
utl::info FLW 902 "placed $count pins on the north edge from x = $west to $east um"
