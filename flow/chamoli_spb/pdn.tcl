# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GEOMETRY
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set part_width [ord::dbu_to_microns [[[$block findInst u_part0] getMaster] getWidth]]
set west_column [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] xMin]]
set east_column [ord::dbu_to_microns [[[$block findInst u_part1] getBBox] xMin]]

define_pdn_grid -name top -voltage_domains CORE

# SPINE RAILS
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# SPINE STRAPS
# Cut at each partition, so they remain only across the spine.
set spine_count [expr {int(($part_width - 40.0) / 75.6)}]
foreach column [list $west_column $east_column] {
  add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -spacing 35.6 \
    -offset [expr {$column + 20.0}] -number_of_straps $spine_count
}

# VERTICAL STRAPS
# With the taps on the north and south edges only, these straps and the
# partitions' own TopMetal1 straps carry the current to the middle of the
# die. The centre channel holds one strap of each rail, each margin one rail.
# pdngen places a strap centred on its offset, cuts it where it passes
# within about 3 um of a partition, and wants the offset plus the width
# inside the die.
set clearance 4.0
set channel_left [expr {$west_column + $part_width}]
set channel_strap [expr {floor(($east_column - $channel_left - 2 * $clearance - 2.5) / 2)}]
add_pdn_stripe -grid top -layer TopMetal1 -width $channel_strap -spacing 2.5 \
  -pitch [expr {2 * $channel_strap + 5.0}] -offset [expr {$channel_left + $clearance + $channel_strap / 2}] \
  -number_of_straps 1 -starts_with POWER

set margin [expr {$die_width - $east_column - $part_width}]
set margin_strap [expr {floor($margin / 2) - 1.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $margin_strap -pitch [expr {2 * $margin}] \
  -offset [expr {$west_column / 2}] -number_of_straps 1 -nets VDD
add_pdn_stripe -grid top -layer TopMetal1 -width $margin_strap -pitch [expr {2 * $margin}] \
  -offset [expr {$die_width - $margin / 2}] -number_of_straps 1 -nets VSS

# EDGE STRAPS
# Wide TopMetal2 straps along the north and south edges spread the five taps
# of each rail along the whole width, VSS outermost in the south and VDD
# outermost in the north. pdngen wants a pair's offset plus its full width
# inside the die, so the outer straps stand half a strap in from the edge.
# The kit's rule TM2.bR wants 5 um between TopMetal2 lines where one is wider
# than 5 um over a parallel run of more than 50 um: that is the gap between the
# two edge straps of an edge, and between the inner one and the first
# horizontal strap.
set edge_width 30.0
set edge_gap 5.0
set edge_inset [expr {$edge_width / 2}]
set south_outer [expr {$edge_inset + $edge_width / 2}]
set south_inner [expr {$south_outer + $edge_width + $edge_gap}]
set north_outer [expr {$die_height - $south_outer}]
set north_inner [expr {$die_height - $south_inner}]
add_pdn_stripe -grid top -layer TopMetal2 -width $edge_width -spacing $edge_gap \
  -pitch [expr {2 * ($edge_width + $edge_gap)}] -offset $south_outer \
  -number_of_straps 1 -starts_with GROUND
add_pdn_stripe -grid top -layer TopMetal2 -width $edge_width -spacing $edge_gap \
  -pitch [expr {2 * ($edge_width + $edge_gap)}] -offset $north_inner \
  -number_of_straps 1 -starts_with GROUND

# HORIZONTAL STRAPS
set strap_width 10.0
set strap_pitch 60.0
set first [expr {$south_inner + $edge_width / 2 + $edge_gap + $strap_width / 2}]
set last [expr {$north_inner - $edge_width / 2 - $edge_gap - $strap_width / 2 - $strap_pitch / 2}]
set strap_count [expr {int(($last - $first) / $strap_pitch) + 1}]
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $first -number_of_straps $strap_count

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions bring their supply up to TopMetal1 pins, which the top's
# TopMetal2 straps join from above.
define_pdn_grid -macro -name partitions -cells spb_partition -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

