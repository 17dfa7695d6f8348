set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# SRAM CORNERS
# Pins lie on the macro's south edge in R0, so the north pair keeps R0 and MY and the south pair takes MX and R180.
# Every pin edge then faces the central logic band, and each macro stands flush with two die edges.
set corners {
  h01 {west north R0}
  h23 {east north MY}
  u   {west south MX}
  v   {east south R180}
}
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $sram_master} continue
  if {![regexp {u_sram_([a-z0-9]+)} [$inst getName] -> pair] || ![dict exists $corners $pair]} {
    utl::error FLW 911 "SRAM [$inst getName] belongs to no partition corner"
  }
  lassign [dict get $corners $pair] side edge orient
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$side eq "west" ? 0.0 : $die_width - $width}]
  set y [expr {$edge eq "south" ? 0.0 : $die_height - $height}]
  # The macros reach past the core, which leaves out the first and last row, so they are placed in the database
  # directly; place_macro refuses a location outside the core.
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 4} {
  utl::error FLW 912 "found $placed SRAMs of $sram_master, the partition has four"
}

# KEEP-OUTS
# A 10 um placement blockage along each SRAM's open sides keeps its pin edge reachable on Metal2 and Metal3.
set keepout 10.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {max(0.0, [$box xMin] / double($dbu) - $keepout)}]
  set y0 [expr {max(0.0, [$box yMin] / double($dbu) - $keepout)}]
  set x1 [expr {min($die_width, [$box xMax] / double($dbu) + $keepout)}]
  set y1 [expr {min($die_height, [$box yMax] / double($dbu) + $keepout)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
