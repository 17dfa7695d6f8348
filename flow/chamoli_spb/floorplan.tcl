# PARTITIONS
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

set master [[$block findInst u_part0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set west $::env(TOP_SIDE_MARGIN)
set east [expr {$die_width - $::env(TOP_SIDE_MARGIN) - $width}]
set north [expr {$die_height - $height}]

# Zones 0 and 1 sit below the spine with their ports facing north. Zones 2
# and 3 sit above it mirrored in X, so every port segment faces the spine.
place_macro -macro_name u_part0 -location [list $west 0] -orientation R0 -exact
place_macro -macro_name u_part1 -location [list $east 0] -orientation R0 -exact
place_macro -macro_name u_part2 -location [list $west $north] -orientation MX -exact
place_macro -macro_name u_part3 -location [list $east $north] -orientation MX -exact
foreach name {u_part0 u_part1 u_part2 u_part3} {
  [$block findInst $name] setPlacementStatus LOCKED
}
