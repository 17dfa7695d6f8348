# The pins share the spine's height on the west and east edges, since the
# partitions block every signal layer beside it.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set master [[$block findInst u_part0] getMaster]
set height [ord::dbu_to_microns [$master getHeight]]
set halo $::env(TOP_HALO)
set spine "[expr {$height + $halo}]-[expr {$die_height - $height - $halo}]"

# WEST EDGE
set_io_pin_constraint -region left:$spine -pin_names {clk test_clk rst_n scan_mode scan_en}
set_io_pin_constraint -region left:$spine -pin_names [lmap k {0 1 2 3 4 5 6 7} {string cat "scan_in\[$k\]"}]
for {set plane 0} {$plane < 8} {incr plane} {
  set names [list "plane_valid\[$plane\]"]
  for {set bit [expr {32 * $plane}]} {$bit < 32 * ($plane + 1)} {incr bit} {
    lappend names "plane_word\[$bit\]"
  }
  set_io_pin_constraint -region left:$spine -group -order -pin_names $names
}

# EAST EDGE
for {set lane 0} {$lane < 4} {incr lane} {
  set names [list "point_valid\[$lane\]"]
  for {set bit [expr {48 * $lane}]} {$bit < 48 * ($lane + 1)} {incr bit} {
    lappend names "point_word\[$bit\]"
  }
  set_io_pin_constraint -region right:$spine -group -order -pin_names $names
}
set_io_pin_constraint -region right:$spine -pin_names [lmap k {0 1 2 3 4 5 6 7} {string cat "scan_out\[$k\]"}]
