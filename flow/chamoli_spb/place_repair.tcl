# SETUP REPAIR
# Placement ends with a setup repair, so that the placed database meets the
# clock before the tree is built.
estimate_parasitics -placement
repair_timing_helper -setup

# REBUFFER CHAINS
# The repair can leave strings of rebuffer cells on a side path and then stop
# there. Buffers of such a string are removed and the repair runs once more.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set chained [$inst getName] 1
      dict set chained [[lindex $loads 0] getName] 1
    }
  }
}
utl::info FLW 934 "rebuffer cells in strings: [dict size $chained]"
if {[dict size $chained]} {
  remove_buffers {*}[dict keys $chained]
  estimate_parasitics -placement
  repair_timing_helper -setup
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_wns
report_tns
