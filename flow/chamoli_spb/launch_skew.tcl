# LAUNCH REGISTERS
# A top register whose output misses setup, and whose own input has the time to spare, is clocked earlier by the
# miss and 0.1 ns more. These are mainly the registers that drive the partitions' input pins, whose budgets leave
# the spine little of the period.
source $::env(SPB_ROOT)/flow/lib/skew.tcl
set block [ord::get_db_block]
skew_update
set moves 0
foreach inst [$block getInsts] {
  if {[$inst findITerm RESET_B] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
  set name [$inst getName]
  set output [lindex [get_pins -quiet $name/Q] 0]
  if {$output eq ""} continue
  set output_slack [get_property $output slack_max]
  if {$output_slack >= 0} continue
  set input_slack [get_property [get_pins $name/D] slack_max]
  if {$input_slack < -$output_slack + 0.4} continue
  set before [skew_arrival [get_pins $name/CLK]]
  lassign [skew_move [list [$inst findITerm CLK]] [expr {$before + $output_slack - 0.1}] 0.1] net time
  utl::info FLW 990 [format "%s: output slack %.3f ns, input slack %.3f ns, clock %.3f ns moved to %s at %.3f ns" \
    $name $output_slack $input_slack $before $net $time]
  incr moves
  skew_update
}
utl::info FLW 991 "launch registers moved: $moves"
