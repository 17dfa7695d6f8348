# PARTITION OUTLINE
# Cells, buffers and macros of the routed partition over 52% utilization, as a 1.5:1 rectangle on whole sites and
# rows, with one free row below and above the core.
read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [expr {($cells + $macros) / 0.52}]
set height [expr {sqrt($core / 1.5)}]
set rows [expr {int(ceil($height / 3.78))}]
set sites [expr {int(ceil(1.5 * $rows * 3.78 / 0.48))}]
set die_width [expr {$sites * 0.48}]
set die_height [expr {($rows + 2) * 3.78}]
set die [$block getDieArea]
puts [format "cells %.0f um2, macros %.0f um2, core at 52%% %.0f um2" $cells $macros $core]
puts [format "derived core %d sites x %d rows, die %.2f x %.2f um" $sites $rows $die_width $die_height]
set core_box [$block getCoreArea]
set present_core [expr {[$core_box dx] * double([$core_box dy]) / ($dbu * $dbu)}]
puts [format "present die %.2f x %.2f um, utilization of its core %.1f%%" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {100.0 * ($cells + $macros) / $present_core}]]
