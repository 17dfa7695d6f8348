read_db $::env(CONGESTION_ODB)
source $::env(SPB_ROOT)/flow/chamoli_spb/layers.tcl
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -congestion_iterations 10 -verbose

# SPINE CROSSING
# Nets routed across the die's vertical centre line, against the horizontal
# Metal3 and Metal5 tracks of the spine there.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set west 0
  set east 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $centre} { set west 1 }
    if {[$box xMax] > $centre} { set east 1 }
  }
  if {$west && $east} { incr crossing }
}
set height [[[$block findInst u_part0] getMaster] getHeight]
set spine [expr {([$die dy] - 2 * $height) / double([$block getDbUnitsPerMicron])}]
set tracks [expr {int(2 * $spine / 0.42)}]
puts "spine crossing: $crossing nets at the centre line, $tracks Metal3 and Metal5 tracks in [format %.1f $spine] um"
