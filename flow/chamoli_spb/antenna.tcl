# PARTITION ANTENNAS
# The partition's abstract carries no antenna areas, so the router cannot see the gates behind its inputs, nor
# judge the top's gates against the partition's long output wires. A diode is placed beside each partition input
# pin and beside each gate that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set count 0

proc antenna_place {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "spb_partition"} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      antenna_place $block $diode $net $x [expr {$y / $site_height * $site_height}] "antenna_in_$count"
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$partition getMaster]} continue
        set box [[$load getInst] getBBox]
        antenna_place $block $diode $net [$box xMin] [$box yMin] "antenna_out_$count"
        incr count
      }
    }
  }
}
utl::info FLW 950 "partition antennas: $count diodes"

global_connect
detailed_placement
check_placement -verbose
