# DIODES AT THE GATES THAT THE PARTITIONS DRIVE
# A partition's output reaches its driver through the partition's own wiring up to the pin, so while the top's lower
# metals are made, the top gates on that net see no diffusion. The abstract gives the pin its driver's diffusion area,
# and the top's router and antenna check count the net as protected, where the kit's antenna rules, layer by layer,
# do not: on the seventh make signoff run, 34 of the 47 cells under the strict count's items on the top's GDS have
# an input on a net that a partition output drives, the nine worst among them (ratios up to 1,098; make
# antenna-strict-cells, runs/antenna_strict.rst). Every top cell input on such a net gets a diode beside its
# cell, unless a diode on the same net already stands within gate_diode_reach of it; only the new diodes move in
# legalization. Called before the global route (route.tcl) and again after the repair that follows it
# (route_repair.tcl), whose new buffers on these nets have none.
set ::gate_diode_reach 30.0

proc gate_diodes {stage} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [ord::microns_to_dbu $::gate_diode_reach]
  set placed {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set partition_driven 0
    set gates {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[$iterm isOutputSignal]} { set partition_driven 1 }
      } elseif {[$master getName] eq "sg13g2_antennanp"} {
        lappend diodes [$inst getLocation]
      } elseif {[$iterm isInputSignal]} {
        lappend gates $inst
      }
    }
    if {!$partition_driven || [llength $gates] == 0} continue
    incr nets
    foreach inst $gates {
      lassign [$inst getLocation] x y
      set near 0
      foreach location $diodes {
        lassign $location dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} { set near 1; break }
      }
      if {$near} continue
      set name gate_diode_${stage}_[llength $placed]
      set diode [odb::dbInst_create $block $diode_master $name]
      $diode setLocation $x $y
      $diode setOrient [$inst getOrient]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend placed $diode
      lappend diodes [list $x $y]
    }
  }
  if {$nets == 0} {
    utl::error FLW 905 "no top gate found on a net that a partition output drives"
  }
  if {[llength $placed] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $placed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
  }
  utl::info FLW 906 "$stage: [llength $placed] diodes placed beside top gates on the $nets nets that partition\
    outputs drive"
  return $placed
}
