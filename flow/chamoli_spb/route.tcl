# LAYER DERATES
# The floorplan stores the derates of layers.tcl in the database, so a change there reaches the global route only
# through a new floorplan. They are set again here.
source $::env(SPB_ROOT)/flow/chamoli_spb/layers.tcl

# CLOCK NET RULES
# With the tree's non-default rules the global router kept the spine congested and dropped the rules one net at a
# time, ten extra iterations each. Without them a trial left one overflowing edge.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 995 "non-default rules taken off $ndr_nets clock nets"
