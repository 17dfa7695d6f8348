source $::env(SPB_ROOT)/flow/lib/session.tcl
set failures {}

proc check_result {name passed detail} {
  global failures
  if {$passed} {
    puts "CHECK $name: PASS $detail"
  } else {
    puts "CHECK $name: FAIL $detail"
    lappend failures $name
  }
}

# UNMATCHED NAMES
# Every object query in the SDC is counted, and one that matches nothing fails the check.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched [list COMMAND {*}$args] }
    return $found
  }]
}

if {[catch {session_load $::env(CHECK_ODB) slow $::env(CHECK_SDC)} message]} {
  puts "session failed: $message"
  check_result session 0 $::env(CHECK_SDC)
  exit 1
}
check_result names [expr {[llength $::unmatched] == 0}] "[llength $::unmatched] unmatched: [join $::unmatched {; }]"

# CONSTRAINED ENDPOINTS
# check_setup returns false when it found a problem of the kinds asked for, and lists them.
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks]
check_result constrained $clean "in mode $::env(CHECK_MODE)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# MACROS
# Every macro is fixed, on the manufacturing grid, inside the die and clear of the others.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
    lappend bad "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad "$name leaves the die"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend bad "$name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend bad "$name overlaps [$other getName]"
    }
  }
}
check_result macros [expr {[llength $macros] > 0 && [llength $bad] == 0}] "[llength $macros] macros [join $bad {; }]"

# STANDARD CELL PLACEMENT
# Legal placement and the cells' rail connections are judged only on a database that went through detailed placement.
set global_only [string match *3_3_place_gp* $::env(CHECK_ODB)]
if {$global_only} {
  puts "CHECK placement: not judged on a global placement"
} else {
  # check_placement raises an error when it finds a violation.
  set passed [expr {![catch {check_placement -verbose} message]}]
  check_result placement $passed [expr {$passed ? "" : $message}]
}

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check_result supply_pins [expr {[llength $open] == 0}] "[llength $open] unconnected [join [lrange $open 0 9] { }]"
foreach net {VDD VSS} {
  set options [expr {$global_only ? "-floorplanning" : ""}]
  set passed [expr {![catch {check_power_grid -net $net {*}$options} message]}]
  if {$passed && [$block findNet $net] eq "NULL"} { set passed 0 }
  check_result grid_$net $passed [expr {$passed ? "" : $message}]
}

if {[llength $failures]} {
  puts "CHECKS FAILED: $failures"
  exit 1
}
puts "CHECKS PASSED in mode $::env(CHECK_MODE)"
