source $::env(SPB_ROOT)/flow/lib/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN SEGMENTS
# Top chain k leaves chain k mod 2 of partition k / 2 and runs through
# segment k of the top's own flops to scan_out[k]. The flops are cut into
# eight slices from west to east. The west partitions' chains take the four
# western slices and the east partitions' chains the rest, so each segment
# starts near its partition's port segment. A segment serpentines away from
# the partition's own side of the spine.
set flops [lsort -integer -index 0 [lmap inst [scan_flops] {list [lindex [scan_location $inst] 0] $inst}]]
set flops [lmap entry $flops {lindex $entry 1}]
set slice_size [expr {([llength $flops] + 7) / 8}]
set strip [expr {round(37.8 * $dbu)}]
set enable [scan_inner_net [$block findBTerm scan_en]]
set slice 0
foreach chain {0 1 4 5 2 3 6 7} {
  set members [lrange $flops [expr {$slice * $slice_size}] [expr {($slice + 1) * $slice_size - 1}]]
  incr slice
  set order [scan_serpentine $members $strip [expr {$chain >= 4}]]

  # A chain must not end on the reset synchronizer's first stage.
  set last [lindex $order end]
  if {[string match *reset_sync*stage1* [$last getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 $last]
  }

  set partition [$block findInst "u_part[expr {$chain / 2}]"]
  set previous [[$partition findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
  foreach inst $order {
    set scd [$inst findITerm SCD]
    set sce [$inst findITerm SCE]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    if {[$sce getNet] ne "NULL"} { $sce disconnect }
    $scd connect $previous
    $sce connect $enable
    set previous [scan_output_net $inst]
  }

  # The port keeps its buffer, now fed from the segment's last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $port connect $previous
  }
  utl::info FLW 933 "chain $chain: [$partition getName] then [llength $order] top flops"
}

# RESET TREE
source $::env(SPB_ROOT)/flow/lib/reset_tree.tcl
reset_tree_build [reset_tree_unbuffer [reset_tree_net]] reset_tree sg13g2_buf_4 sg13g2_buf_8

# SUPPLIES
# Port, repair, scan and reset tree buffers added so far are not on the supply nets yet.
global_connect
