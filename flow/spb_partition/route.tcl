# LAYER ADJUSTMENT
# Metal2 carries most pin access, so it is derated hardest to keep detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# WIRE RC BY CORNER
# Repair after global routing sees the slow corner's maximum and the fast corner's minimum wire capacitance.
source $::env(SPB_ROOT)/flow/lib/corner_rc.tcl

# PIN DIODES
# The top's wires on a partition input reach the gates inside, and neither the top's router nor sign-off's antenna
# check sees those gates through the abstract: every input port gets a diode of its own in the row below its pin.
# The ECO reads this file for its layers on a routed database that already holds them.
set block [ord::get_db_block]
if {[$block findInst pin_diode_0] eq "NULL"} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_top [[$block getCoreArea] yMax]
  set diodes 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} { utl::error FLW 903 "input [$bterm getName] has no pin shape" }
    set diode [odb::dbInst_create $block $diode_master pin_diode_$diodes]
    $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] [expr {$core_top - $row_height}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$bterm getNet]
    incr diodes
  }
  global_connect
  detailed_placement
  check_placement -verbose
  utl::info FLW 904 "$diodes pin diodes placed below the input pins"
}

# GATE DIODES
# The pin diode stands in the row below the pin, and the kit's rules count it only from the metal that joins it, so a
# gate on an input port's net can break the limit from Metal2 with the pin diode in place. Every gate on an input
# port's net, and every SRAM input other than the clocks and the tie cells' constants, gets a diode of its own beside
# it (flow/lib/gate_diodes.tcl); route_repair.tcl and the ECO give the cells that they add on these nets theirs. The
# ECO reads this file on a routed database (::eco_routed), where no diode is placed here.
source $::env(SPB_ROOT)/flow/lib/gate_diodes.tcl
if {![info exists ::eco_routed]} {
  gate_diodes grt [gate_diode_input_nets] 0 1
  check_placement -verbose
}
