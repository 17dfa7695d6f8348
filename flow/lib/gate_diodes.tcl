# DIODES BESIDE GATES
# The kit's antenna rules count a diode, or a driver, only from the metal that joins it to a gate. A diode somewhere
# on a long net protects a gate only once the metal between them is made, so the nets that cross a partition's edge
# (whose wires and gates the router on the other side does not see) and the nets into an SRAM (whose own wire takes
# up to a fifth of the limit) get a diode beside every gate they reach.
#
# gate_diodes stage nets reach legalize
#   For each net in nets, each input pin of a standard cell other than a diode, and each input pin of a macro or
#   partition, gets an sg13g2_antennanp beside it unless it has one already: its name is in the net's property
#   gate_diode_pins, which this procedure writes, or, with reach above 0, a diode on the net stands within reach um
#   (Manhattan, between cell origins) of the pin's cell. A standard cell's diode starts at the cell's origin; a macro
#   pin's starts just outside the macro's edge nearest to the pin. With legalize 1 only the new diodes move in
#   legalization; with 0 the caller legalizes them. Returns the new diodes.
proc gate_diodes {stage nets reach legalize} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode_master eq "NULL"} { utl::error FLW 907 "sg13g2_antennanp is not in the libraries" }
  set reach_dbu [ord::microns_to_dbu $reach]
  set gap [ord::microns_to_dbu 0.5]
  set diode_width [$diode_master getWidth]
  set diode_height [$diode_master getHeight]
  set placed {}
  set macro_pins 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    set property [odb::dbStringProperty_find $net gate_diode_pins]
    set done [expr {$property eq "NULL" ? {} : [$property getValue]}]
    set diodes {}
    set gates {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$master eq $diode_master} {
        lappend diodes [$inst getLocation]
      } elseif {[$iterm isInputSignal]} {
        lappend gates $iterm
      }
    }
    foreach iterm $gates {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact $done $pin] >= 0} continue
      if {[[$inst getMaster] isBlock]} {
        # Just outside the macro edge nearest to the pin's centre.
        set pin_box [$iterm getBBox]
        set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set box [$inst getBBox]
        set sides [list [list [expr {$px - [$box xMin]}] west] [list [expr {[$box xMax] - $px}] east] \
                     [list [expr {$py - [$box yMin]}] south] [list [expr {[$box yMax] - $py}] north]]
        switch [lindex [lsort -integer -index 0 $sides] 0 1] {
          west  { set x [expr {[$box xMin] - $gap - $diode_width}]; set y $py }
          east  { set x [expr {[$box xMax] + $gap}]; set y $py }
          south { set x $px; set y [expr {[$box yMin] - $gap - $diode_height}] }
          north { set x $px; set y [expr {[$box yMax] + $gap}] }
        }
        set orient R0
        incr macro_pins
      } else {
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        if {$reach_dbu > 0} {
          set near 0
          foreach location $diodes {
            lassign $location dx dy
            if {abs($dx - $x) + abs($dy - $y) <= $reach_dbu} { set near 1; break }
          }
          if {$near} continue
        }
      }
      set index [llength $placed]
      while {[$block findInst gate_diode_${stage}_$index] ne "NULL"} { incr index }
      set diode [odb::dbInst_create $block $diode_master gate_diode_${stage}_$index]
      $diode setLocation $x $y
      $diode setOrient $orient
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend placed $diode
      lappend diodes [list $x $y]
      lappend done $pin
    }
    if {$property eq "NULL"} {
      if {[llength $done] > 0} { odb::dbStringProperty_create $net gate_diode_pins $done }
    } else {
      $property setValue $done
    }
  }
  if {$legalize && [llength $placed] > 0} {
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
  }
  if {[llength $placed] > 0} { global_connect }
  utl::info FLW 906 "$stage: [llength $placed] diodes placed beside gates on [llength $nets] nets\
    ([expr {[llength $placed] > 0 ? $macro_pins : 0}] of them at macro pins)"
  return $placed
}

# Nets that cross a partition's edge, at the top: every signal net with a pin of a partition.
proc gate_diode_partition_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend nets $net; break }
    }
  }
  if {[llength $nets] == 0} { utl::error FLW 905 "no net has a pin of a partition" }
  return $nets
}

# Nets that cross the partition's edge or enter an SRAM, in the partition: the nets of its input ports, and the nets
# into an SRAM input other than its clocks and the tie cells' constants.
proc gate_diode_input_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    dict set nets [[$bterm getNet] getName] [$bterm getNet]
  }
  set ports [dict size $nets]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[string match *_CLK [[$iterm getMTerm] getName]]} continue
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} { dict set nets [$net getName] $net }
    }
  }
  if {$ports == 0 || [dict size $nets] == $ports} {
    utl::error FLW 908 "found $ports input port nets and [expr {[dict size $nets] - $ports}] SRAM input nets"
  }
  return [dict values $nets]
}
