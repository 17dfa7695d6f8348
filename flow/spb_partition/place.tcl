source $::env(SPB_ROOT)/flow/lib/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN CHAINS
# Chain 0 takes the west half of the flops and chain 1 the east half. Each runs down the half's inner column and back up
# its outer column, so both ends stay near the port segment in the middle of the north edge.
set flops [scan_flops]
set middle [scan_median_x $flops]
set strip [expr {round(37.8 * $dbu)}]
set enable [scan_inner_net [$block findBTerm scan_en]]
foreach chain {0 1} {
  if {$chain == 0} {
    set half [lmap inst $flops {expr {[lindex [scan_location $inst] 0] < $middle ? $inst : [continue]}}]
  } else {
    set half [lmap inst $flops {expr {[lindex [scan_location $inst] 0] >= $middle ? $inst : [continue]}}]
  }
  set split [scan_median_x $half]
  set inner {}
  set outer {}
  foreach inst $half {
    set x [lindex [scan_location $inst] 0]
    if {($chain == 0) == ($x >= $split)} { lappend inner $inst } else { lappend outer $inst }
  }
  set order [concat [scan_serpentine $inner $strip 1] [scan_serpentine $outer $strip 0]]
  scan_stitch_chain $order "scan_in\[$chain\]" "scan_out\[$chain\]" $enable
}

# SUPPLY CONNECTIONS
global_connect
