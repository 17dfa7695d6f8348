# RESET SYNCHRONIZER CLOCK
# The synchronizer's last stage drives the reset tree of the top and the rst_n pins of the four partitions, whose
# own trees take most of the period. Its clock is taken from the net of its domain whose arrival lies about
# 1.5 ns ahead of the top's registers, which leaves the top's removal checks their margin.
set block [ord::get_db_block]
set reset_stage [$block findInst {u_clock_root.u_reset_sync.stage2$_DFF_PN0_}]
if {$reset_stage eq "NULL"} {
  utl::error FLW 980 "reset synchronizer stage 2 not found"
}

proc reset_skew_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  if {$latest eq ""} { return "" }
  return [expr {1e9 * $latest}]
}

proc reset_skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

worst_slack -max
set clock_pin [$reset_stage findITerm CLK]
set before [reset_skew_arrival [get_pins [$reset_stage getName]/CLK]]

# Registers of the top, for their mean arrival.
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm RESET_B] eq "NULL" || [$inst getName] eq [$reset_stage getName]} continue
  set time [reset_skew_arrival [get_pins [$inst getName]/CLK]]
  if {$time eq ""} continue
  set total [expr {$total + $time}]
  incr count
}
set target [expr {$total / $count - 1.5}]

# Nets of the domain: from its root, through buffers alone.
set net [$clock_pin getNet]
set driver [reset_skew_driver $net]
while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
  set net [[$driver findITerm A] getNet]
  set driver [reset_skew_driver $net]
}
set best ""
set best_error ""
set pending [list $net]
while {[llength $pending]} {
  set pending [lassign $pending current]
  set driver [reset_skew_driver $current]
  if {$driver ne "NULL"} {
    foreach output [$driver getITerms] {
      if {![$output isOutputSignal]} continue
      set time [reset_skew_arrival [get_pins [$driver getName]/[[$output getMTerm] getName]]]
      if {$time ne "" && ($best_error eq "" || abs($time - $target) < $best_error)} {
        set best_error [expr {abs($time - $target)}]
        set best [list $current $time]
      }
    }
  }
  foreach iterm [$current getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { lappend pending $output }
  }
}
lassign $best net time
$clock_pin disconnect
$clock_pin connect $net
utl::info FLW 981 [format "reset synchronizer clock %.3f ns, registers %.3f ns, moved to %s at %.3f ns" \
  $before [expr {$total / $count}] [$net getName] $time]
estimate_parasitics -placement
