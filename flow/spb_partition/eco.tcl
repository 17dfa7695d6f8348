# TIMING ECO ON THE ROUTED PARTITION
# A stage of its own, run by `make spb_partition-eco` on a copy of the routed partition (6_0_routed.odb, the base
# variant's 6_final.odb, with its SDC and extracted SPEF) in the flow variant `<variant>-eco`. Route-6's sign-off
# missed setup by 0.568 ns at the slow corner on 10 hit-count clock-gate enables, behind single-drive cells that the
# extraction loads with 50 to 104 fF (the repair after global routing had read +0.099 ns on its estimate). Here the
# same paths are timed on the extracted SPEF at each corner (capacitance scaled as sign-off extracts it), and repaired
# by upsizing only, with a margin of 0.1 ns (sign-off picks its reference register for the port budgets over three
# corners, this session over two). Hold is repaired after it with buffers and a margin of 0.1 ns: with the designed tree the extraction read
# -0.171 ns at fast, on scan and lane paths from early-clocked SRAM capture flops, where the global route had read
# +0.081 ns. Only the new and resized cells may move in legalization; the nets on their pins are routed again, and
# the rest of the layout stays as it was. The stage writes 6_1_fill.odb, from which the flow's final report and GDS
# steps run as after fill.
#
# The global route's estimate puts 0.3 to 0.75 ns more on the SRAM capture branches than the extraction does (a
# sg13g2_slgcp_1 at each capture gate drives a long net), so the SRAM clocks that route_repair.tcl set 0.25 ns ahead
# of their capture flops on that estimate came out up to 0.84 ns behind them, and the read data missed setup by
# 0.41 ns. The clock gates are therefore balanced again (eco_clock.tcl) and the SRAM leads set again here, on the
# extracted timing, before the repair.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SPB_ROOT)/flow/lib/session.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

# Global-route layers and derates, and per-corner wire RC for the nets that change (as at the flow's global route).
source $::env(FASTROUTE_TCL)
set ::eco_routed 1
source $::env(PRE_GLOBAL_ROUTE_TCL)
foreach corner {slow fast} {
  read_spef -corner $corner [session_corner_spef $::env(RESULTS_DIR)/6_0_routed.spef $corner \
    $::env(RESULTS_DIR)/6_0_routed]
}

proc eco_report {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  utl::info FLW 990 [format "%s: setup %.3f ns, TNS %.3f ns, hold %.3f ns" $label $setup $tns $hold]
  return [list $setup $hold]
}
# The SDC is read again on the routed clock, as sign-off reads it: at_mean_arrival then takes the reference register
# for the port budgets at the routed tree's mean arrival. The flow's SDC keeps the one chosen at the clock tree step,
# and on route-6 the first ECO, timed against it, left cfg_flush's path to a count gate 0.012 ns short at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SPB_PARTITION_SDC)
lassign [eco_report "before the ECO, extracted"] setup_before hold_before

# REPAIR BY UPSIZING, THEN HOLD
remove_fillers
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# CLOCK GATES AND FANOUT
set clock_nets [dict create]
source $::env(SPB_ROOT)/flow/spb_partition/eco_clock.tcl
eco_report "after the clock gate moves, moved nets estimated"

# SRAM CLOCK LEADS
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $srams {
  foreach pin {A_CLK B_CLK} { dict set clock_nets [[[$inst findITerm $pin] getNet] getName] [[$inst findITerm $pin] getNet] }
}
sta::worst_slack -max
set moves [skew_sram_leads 0.25 0.1 0.4]
foreach inst $srams {
  foreach pin {A_CLK B_CLK} { dict set clock_nets [[[$inst findITerm $pin] getNet] getName] [[$inst findITerm $pin] getNet] }
}
utl::info FLW 998 "$moves SRAM clocks moved on the extracted timing"
eco_report "after the SRAM clock moves, moved nets estimated"
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
lassign [eco_report "after resizing, resized nets estimated"] setup_sized hold_sized
repair_timing -hold -hold_margin 0.1
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    incr added
    utl::info FLW 992 "$name: new [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    utl::info FLW 992 "$name: [dict get $masters $name] -> [[$inst getMaster] getName]"
  }
}
if {[llength [$block getInsts]] - $added != [dict size $masters]} {
  utl::error FLW 993 "the ECO removed instances"
}
utl::info FLW 994 "[llength $changed] cells changed: [expr {[llength $changed] - $added}] resized, $added added"
# The new cells on input port and SRAM nets get their diodes (flow/lib/gate_diodes.tcl), which move and are routed
# with the changed cells.
lappend changed {*}[gate_diodes eco [gate_diode_input_nets] 0 0]
eco_report "after the hold repair, changed nets estimated"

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
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 995 "[dict size $nets] nets on the changed cells to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
}
utl::info FLW 996 "$antennas antenna violations after the ECO's route"
if {![design_is_routed]} {
  utl::error FLW 997 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
