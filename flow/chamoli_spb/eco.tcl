# TIMING ECO ON THE ROUTED TOP
# A stage of its own, run by `make top-eco` on a copy of the routed top (6_0_routed.odb, the variant's 6_final.odb,
# with its SDC and extracted SPEF) in the flow variant `<variant>-eco`. The top's misses after a detailed route are
# on its long spine nets, where the route's detours load single-drive cells beyond what the global route estimated,
# and on the slew and capacitance limits of the same drivers. They are timed here on the extracted SPEF at each
# corner (capacitance scaled as sign-off extracts it) and repaired: electrical limits first, then setup with a margin
# of 0.1 ns, then hold. Unchanged cells stay where they are; the new and resized cells are legalized around them and
# their nets routed again, and antennas are repaired after that route. The stage writes 6_1_fill.odb, from which the
# flow's final report and GDS steps run.
#
# PASSES
# A repair pass (TOP_ECO_PASS unset or `repair`) runs the resizer's repair_design and repair_timing on the resizer's
# own wire estimate and moves launch registers. The final pass (TOP_ECO_PASS=final), on a database that repair
# passes have already brought close, adds no fanout buffers: it works on the extracted wires only, upsizing drivers
# over their capacitance limit, sizing paths under the margin, buffering weak drivers of long nets on those paths
# (eco_drivers.tcl) and splitting clock leaf nets whose far sinks break the slew limit (eco_clock.tcl); hold is
# repaired in both.
set final_pass [expr {[info exists ::env(TOP_ECO_PASS)] && $::env(TOP_ECO_PASS) eq "final"}]
if {[info exists ::env(TOP_ECO_PASS)] && $::env(TOP_ECO_PASS) ni {"" repair final}} {
  utl::error FLW 924 "TOP_ECO_PASS is $::env(TOP_ECO_PASS), not repair or final"
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SPB_ROOT)/flow/lib/session.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

source $::env(FASTROUTE_TCL)
foreach corner {slow fast} {
  read_spef -corner $corner [session_corner_spef $::env(RESULTS_DIR)/6_0_routed.spef $corner \
    $::env(RESULTS_DIR)/6_0_routed]
}

proc eco_report {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  utl::info FLW 990 [format "%s: setup %.3f ns, TNS %.3f ns, hold %.3f ns" $label $setup $tns $hold]
  report_check_types -max_slew -max_capacitance -violators
}

# The SDC is read again on the routed clock, as sign-off reads it, so that the port budgets take the routed tree's
# mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
eco_report "before the ECO, extracted"

# REPAIR
remove_fillers
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# DRIVERS OVER THEIR CAPACITANCE LIMIT ON THE EXTRACTED WIRES
# repair_design sizes and buffers on its own wire estimate, which is lower than the extraction on the spine's long
# nets: on top-route-5 its ECO left nine buf_2 drivers of configuration nets into the east partitions at 0.67 to
# 0.72 pF against 0.6 pF. Each driver over its limit on the extracted wires is upsized within its family (the same
# name with a larger drive strength). The kit's limit grows with the strength (0.3 pF per unit on buffers), so the
# smallest size whose limit, so scaled, stands 15% above the load is taken, or the family's largest.
proc eco_cap_violators {} {
  with_output_to_variable report { report_check_types -max_capacitance -violators }
  set found {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> inst pin limit cap]} {
      lappend found [list $inst $pin $limit $cap]
    }
  }
  return $found
}
set block [ord::get_db_block]
set cap_violators [eco_cap_violators]
foreach violator $cap_violators {
  lassign $violator name pin limit cap
  set name [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::warn FLW 981 "capacitance violator $name is not an instance of the block; left as it is"
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)([0-9]+)$} $master -> family strength]} continue
  foreach size {2 3 4 6 8 12 16} {
    if {$size <= $strength} continue
    set bigger [lindex [get_lib_cells -quiet */$family$size] 0]
    if {$bigger eq ""} continue
    replace_cell [get_cells $name] $bigger
    if {$limit * $size / $strength >= 1.15 * $cap} break
  }
  utl::info FLW 982 [format "%s/%s: %.3f pF on the extracted wires against %.3f pF, %s -> %s" $name $pin $cap $limit \
    $master [[$inst getMaster] getName]]
}
utl::info FLW 983 "[llength $cap_violators] drivers over their capacitance limit, [llength [eco_cap_violators]] left"
source $::env(SPB_ROOT)/flow/chamoli_spb/eco_sizing.tcl
set clock_nets [dict create]
if {$final_pass} {
  source $::env(SPB_ROOT)/flow/chamoli_spb/eco_drivers.tcl
  source $::env(SPB_ROOT)/flow/chamoli_spb/eco_clock.tcl
} else {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.1 -skip_gate_cloning
}

# LAUNCH REGISTERS (repair passes)
# What sizing leaves is clock skew between the top's own registers: on top-route-5 the dedupe's group registers were
# clocked 0.79 ns after the lane merge's output registers that they feed, which sit behind a gate. As at the clock
# tree step (launch_skew.tcl), a register whose output misses setup, and whose own input has the time to spare, is
# moved to the net of its clock domain that arrives earlier by the miss and 0.1 ns more. Its old and new clock nets
# are routed again with the rest.
source $::env(SPB_ROOT)/flow/lib/skew.tcl
sta::worst_slack -max
set launches {}
foreach inst [$block getInsts] {
  if {$final_pass} break
  if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set name [$inst getName]
  set output [lindex [get_pins -quiet $name/Q] 0]
  if {$output eq ""} continue
  set output_slack [get_property $output slack_max]
  if {$output_slack >= 0} continue
  set input_slack [get_property [get_pins $name/D] slack_max]
  if {$input_slack < -$output_slack + 0.4} continue
  set clock [$inst findITerm CLK]
  dict set clock_nets [[$clock getNet] getName] [$clock getNet]
  set before [skew_arrival [get_pins $name/CLK]]
  lassign [skew_move [list $clock] [expr {$before + $output_slack - 0.1}] 0.1] net time
  dict set clock_nets $net [$clock getNet]
  lappend launches $inst
  utl::info FLW 989 [format "%s: output slack %.3f ns, input slack %.3f ns, clock %.3f ns moved to %s at %.3f ns" \
    $name $output_slack $input_slack $before $net $time]
  sta::worst_slack -max
}
utl::info FLW 988 "launch registers moved: [llength $launches]"
repair_timing -hold -hold_margin 0.03
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    utl::info FLW 992 "$name: new [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    utl::info FLW 992 "$name: [dict get $masters $name] -> [[$inst getMaster] getName]"
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
utl::info FLW 994 "[llength $changed] cells changed: [expr {[llength $changed] - $added}] resized, $added added"
# The new cells on the nets with a partition pin get their diodes (route.tcl, flow/lib/gate_diodes.tcl), which move
# and are routed with the changed cells.
source $::env(SPB_ROOT)/flow/lib/gate_diodes.tcl
lappend changed {*}[gate_diodes eco [gate_diode_partition_nets] 30 0]
eco_report "after the repair, changed nets estimated"

# LEGALIZATION
# Every other cell is locked, so that only the new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF THE CHANGED NETS
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $clock_nets {
  dict set nets $name $net
}
# The clock trunk's nets (property clock_trunk, flow/chamoli_spb/clock_trunk.tcl) are routed again in every pass,
# from their guides and with their rule of double width and spacing. The detailed router does not take back their
# wires as a routed ECO database holds them: on the fifth make signoff run the second pass stopped on DRT-0206
# (checkConnectivity, the driver pin's via stack of six trunk nets "not visited"), and a detailed route of the first
# pass's database with no change at all stopped the same way, while the same route with the trunk's 17 wires
# destroyed first ended clean.
set trunk_wires 0
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net clock_trunk] eq "NULL"} continue
  dict set nets [$net getName] $net
  incr trunk_wires
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 995 "[dict size $nets] nets on the changed cells and the clock trunk ($trunk_wires) to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# Nets that the detailed route left over the antenna ratio, and nets that the ECO routed again, are repaired here,
# so that the top needs no antenna stage of its own after the route. Each round's route makes a few new ones: on
# top-route-5 three rounds went from 173 nets to 28, 10 and 5 left, so up to six rounds run.
set last_report $::env(REPORTS_DIR)/6_eco_antennas_0.log
set antennas [check_antennas -report_file $last_report]
for {set round 1} {$round <= 6 && $antennas > 0} {incr round} {
  utl::info FLW 998 "antenna round $round: $antennas nets"
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_antenna_drc_$round.rpt -droute_end_iter 64 -verbose 1
  set last_report $::env(REPORTS_DIR)/6_eco_antennas_$round.log
  set antennas [check_antennas -report_file $last_report]
}

# DIODES AT THE PINS
source $::env(SPB_ROOT)/flow/chamoli_spb/eco_diodes.tcl
utl::info FLW 996 "$antennas antenna violations after the ECO's route"
if {![design_is_routed]} {
  utl::error FLW 997 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
