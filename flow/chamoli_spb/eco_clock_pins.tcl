# CLOCK PIN PASS
# The last pass of the top's ECO, run by make top-eco TOP_ECO_PASS=clock_pins on the final pass's routed top.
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
  utl::info FLW 960 [format "%s: setup %.3f ns, TNS %.3f ns, hold %.3f ns" $label $setup $tns $hold]
  report_check_types -max_slew -max_capacitance -violators
}

# Worst hold slack over a set of ports.
proc eco_port_hold {ports} {
  set worst ""
  foreach port $ports {
    set slack [get_property $port slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
eco_report "before the ECO, extracted"

remove_fillers
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# PARTITION CLOCK PINS
# The partition's views are written for a 0.12 to 0.16 ns edge at clk (slow; views.tcl), which the root gate, an
# slgcp_1, cannot give into the entry buffer and wire behind the pin. An sg13g2_buf_2 beside each root gate drives
# the pin alone (about 0.12, 0.08 and 0.05 ns at slow, typical and fast), and the diodes come off these nets, which
# stay a few micrometres long. Rows there are full, so the cells within 25 um may move to make room.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$buffer_master eq "NULL" || $diode_master eq "NULL"} { utl::error FLW 961 "sg13g2_buf_2 or sg13g2_antennanp missing" }
set clock_nets [dict create]
set drivers {}
set removed 0
set neighbours [dict create]
set reach [ord::microns_to_dbu 25.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spb_partition"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    utl::error FLW 962 "[$inst getName]/clk is not driven by a root gate"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $diode_master} {
      utl::info FLW 963 "[[$iterm getInst] getName]: diode taken off [$net getName]"
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
  }
  set name [$inst getName]_clock_drive
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $pin disconnect
  $pin connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  $buffer setLocation $x $y
  $buffer setOrient R0
  $buffer setPlacementStatus PLACED
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ne "PLACED" || [[$other getMaster] isBlock] || $other eq $buffer} continue
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) > $reach || abs($other_y - $y) > $reach} continue
    dict set neighbours [$other getName] [list $other $other_x $other_y]
  }
  lappend drivers $buffer
  dict set clock_nets [$net getName] $net
  dict set clock_nets [$output getName] $output
}
if {[llength $drivers] != 4} { utl::error FLW 964 "[llength $drivers] partition clock pins found, 4 expected" }
global_connect
utl::info FLW 965 "partition clock pins: [llength $drivers] sg13g2_buf_2 drivers added, $removed diodes taken off"
foreach buffer $drivers {
  set partition [string map {_clock_drive ""} [$buffer getName]]
  set clk [get_pins $partition/clk]
  utl::info FLW 966 [format "%s/clk: edge %.3f ns rising, %.3f ns falling (latest corner, net not yet routed)" \
    $partition [get_property $clk slew_max_rise] [get_property $clk slew_max_fall]]
}

# TREE AHEAD OF THE TOP'S LEAF GATES
# These stages run at full rate at every load. A buf_16 that drives one buffer is no faster than a buf_8, which
# draws about 10 uW less.
proc eco_behind_gate {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
    if {$net eq "NULL"} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
    set inst $driver
  }
  utl::error FLW 950 "clock path above [$inst getName] longer than 200 buffers"
}
set buf8 [[ord::get_db] findMaster sg13g2_buf_8]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [odb::dbBoolProperty_find $net clock_trunk] ne "NULL"} continue
  if {[llength [$net getBTerms]] > 0} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  if {[eco_behind_gate $inst]} continue
  if {![$inst swapMaster $buf8]} { utl::error FLW 955 "[$inst getName]: sg13g2_buf_8 does not fit" }
  incr resized
}
if {$resized == 0} { utl::error FLW 951 "no buf_16 of the tree ahead of the leaf gates drives a single buffer" }
utl::info FLW 952 "tree ahead of the leaf gates: $resized single-load buf_16 stages cut to buf_8"
eco_report "after the tree stages"

# OUTPUT HOLD OF THE SPACE-POINT LANES
# Flat timing takes the point_* budgets against a partition register, 0.128 ns after the top register that this
# session picks (fast, on base-eco4). Hold on these ports is repaired with 0.16 ns more: that gap, 0.02 ns for the
# new drivers and 0.01 ns to spare. Their setup has over 4 ns to spare.
set point_ports [get_ports {point_valid[*] point_word[*]}]
set margin 0.16
set before [eco_port_hold $point_ports]
set_output_delay {*}[at_mean_arrival clk] -min -$margin $point_ports
set after [eco_port_hold $point_ports]
if {$before eq "" || $after eq "" || abs($before - $after - $margin) > 0.005} {
  utl::error FLW 967 "point_* hold budget: worst slack $before ns before and $after ns after lowering by $margin ns"
}
utl::info FLW 968 [format "point_* ports: worst hold %.3f ns, %.3f ns against the budget lowered by %.2f ns" \
  $before $after $margin]
eco_report "after the partition clock drivers, point_* budget lowered"

repair_timing -setup -setup_margin 0.1 -skip_gate_cloning
repair_timing -hold -hold_margin 0.03
set changed $drivers
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $drivers $inst] >= 0} continue
  if {![dict exists $masters $name]} {
    lappend changed $inst
    utl::info FLW 969 "$name: new [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    utl::info FLW 969 "$name: [dict get $masters $name] -> [[$inst getMaster] getName]"
  }
}
utl::info FLW 970 "[llength $changed] cells changed or added"
# New cells on the nets with a partition pin get their diodes, as in eco.tcl; the clock nets into the partitions get
# none (above).
source $::env(SPB_ROOT)/flow/lib/gate_diodes.tcl
set diode_nets {}
foreach net [gate_diode_partition_nets] {
  if {[$net getSigType] ne "CLOCK"} { lappend diode_nets $net }
}
lappend changed {*}[gate_diodes eco [lsort -unique $diode_nets] 30 0]
eco_report "after the repair, changed nets estimated"

# LEGALIZATION
# Only the new and resized cells move, and the cells around the partition clock pins.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && ![dict exists $neighbours [$inst getName]] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
dict for {name entry} $neighbours {
  lassign $entry inst x y
  if {[$inst getLocation] ne [list $x $y] && [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
    incr moved
  }
}
foreach buffer $drivers {
  set partition [string map {_clock_drive ""} [$buffer getName]]
  lassign [[[$block findInst $partition] findITerm clk] getAvgXY] - pin_x pin_y
  lassign [[$buffer findITerm X] getAvgXY] - x y
  set gate [[lindex [lmap iterm [[[$buffer findITerm A] getNet] getITerms] \
    {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  lassign [$gate getLocation] gate_x gate_y
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  utl::info FLW 953 [format "%s: %.1f um from %s/clk, %.1f um from its root gate" [$buffer getName] \
    [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}] $partition \
    [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / $micron}]]
}
utl::info FLW 954 "[dict size $neighbours] cells around the partition clock pins free to move, $moved moved"

# ROUTING OF THE CHANGED NETS
# As in eco.tcl: the nets on the changed cells, the partition clock nets, and the clock trunk's nets, whose wires the
# detailed router does not take back from a routed ECO database.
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
utl::info FLW 971 "[dict size $nets] nets on the changed cells, the partition clock pins and the clock trunk ($trunk_wires)\
  to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS, as in eco.tcl
set last_report $::env(REPORTS_DIR)/6_eco_antennas_0.log
set antennas [check_antennas -report_file $last_report]
for {set round 1} {$round <= 6 && $antennas > 0} {incr round} {
  utl::info FLW 972 "antenna round $round: $antennas nets"
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_antenna_drc_$round.rpt -droute_end_iter 64 -verbose 1
  set last_report $::env(REPORTS_DIR)/6_eco_antennas_$round.log
  set antennas [check_antennas -report_file $last_report]
}
source $::env(SPB_ROOT)/flow/chamoli_spb/eco_diodes.tcl
utl::info FLW 973 "$antennas antenna violations after the ECO's route"
if {![design_is_routed]} {
  utl::error FLW 974 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
