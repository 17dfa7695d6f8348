set failures 0
proc check {passed item detail} {
  global failures
  if {$passed} {
    puts "CHECK PASS $item: $detail"
  } else {
    puts "CHECK FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "$failures failed"
    exit 1
  }
  exit 0
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

source [file dirname [info script]]/../lib/session.tcl

# STAGES
# A stage from cts on has its clock tree, and route and final have wires that need a SPEF.
set stages {place cts grt route final}
set design [setting CHECK_DESIGN chamoli_spb]
set partition_stage [setting CHECK_PARTITION_STAGE [setting CHECK_TOP_STAGE final]]
set top_stage [expr {$design eq "spb_partition" ? $partition_stage : [setting CHECK_TOP_STAGE final]}]
foreach stage [list $top_stage $partition_stage] {
  if {$stage ni $stages} {
    check 0 setup "stage $stage is not one of $stages"
    finish
  }
}
proc has_tree {stage} { expr {[lsearch $::stages $stage] >= [lsearch $::stages cts]} }
proc is_routed {stage} { expr {[lsearch $::stages $stage] >= [lsearch $::stages route]} }
set tree_built [expr {[has_tree $top_stage] && [has_tree $partition_stage]}]

# CORNER
set corner [setting CHECK_CORNER slow]
set corner_names {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
  check 0 setup "corner $corner is not one of [dict keys $corner_names]"
  finish
}
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $corner_names $corner stdcell].lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $corner_names $corner sram].lib

# INPUT FILES
# The partition can be linked alone (CHECK_DESIGN spb_partition), to look at its own tree before the top has one.
set top_netlist [setting CHECK_TOP_NETLIST]
set partition_netlist [setting CHECK_PARTITION_NETLIST]
if {$design eq "spb_partition"} {
  set netlists [list $partition_netlist]
  set expected_partitions {}
  set expected_srams 4
} else {
  set netlists [list $top_netlist $partition_netlist]
  set expected_partitions {u_part0 u_part1 u_part2 u_part3}
  set expected_srams 16
}
set sdc [setting CHECK_SDC]
set missing {}
foreach file [list $stdcell_lib $sram_lib {*}$netlists $sdc] {
  if {$file eq "" || ![file exists $file] || [file size $file] == 0} { lappend missing [expr {$file eq "" ? "(unset)" : $file}] }
}
if {[llength $missing]} {
  check 0 inputs "missing or empty: [join $missing {, }]"
  finish
}

# LINK
# The partition is linked from its own netlist, never from its Liberty view, so that its paths are timed flat.
if {[catch {
  read_liberty $stdcell_lib
  read_liberty $sram_lib
  foreach netlist $netlists { read_verilog $netlist }
  link_design $design
} message]} {
  check 0 link $message
  finish
}
set partitions [get_cells -quiet -filter "ref_name == spb_partition" *]
set partition_names [lmap inst $partitions {get_full_name $inst}]
set unbound {}
foreach inst [get_cells -hierarchical -quiet *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} { lappend unbound [get_full_name $inst] }
}
set srams [get_cells -hierarchical -quiet -filter "ref_name == $sram" *]
set linked [expr {[lsort $partition_names] eq $expected_partitions && [llength $unbound] == 0 && [llength $srams] == $expected_srams}]
set text "$design with partitions [expr {[llength $partition_names] ? [join $partition_names { }] : "none"}]\
  from [file tail $partition_netlist], [llength $srams] SRAMs, [llength $unbound] cells without Liberty"
check $linked link [string trim "$text [join [lrange $unbound 0 4] { }]"]
if {$failures} { finish }

# PARASITICS
# A level before routing is timed without wires, and the output says so.
set parasitics {}
set spefs [list partition $partition_stage [setting CHECK_PARTITION_SPEF] $partition_names]
if {$design eq "spb_partition"} {
  set spefs [list partition $partition_stage [setting CHECK_PARTITION_SPEF] {{}}]
} else {
  set spefs [concat [list top $top_stage [setting CHECK_TOP_SPEF] {{}}] $spefs]
}
foreach {level stage spef paths} $spefs {
  if {![is_routed $stage]} {
    puts "no parasitics for the $level: stage $stage is before routing, so wire delays are left out"
    lappend parasitics "$level none"
    continue
  }
  if {$spef eq "" || ![file exists $spef] || [file size $spef] == 0} {
    check 0 parasitics "$level at stage $stage has no SPEF ([expr {$spef eq "" ? "unset" : $spef}])"
    continue
  }
  # Wire capacitance scaled to the corner, as sign-off extracts it (session_corner_spef).
  if {[catch {session_corner_spef $spef $corner [file rootname $spef]} scaled]} {
    check 0 parasitics "$level [file tail $spef]: $scaled"
    continue
  }
  foreach path $paths {
    set options [expr {$path eq "" ? {} : [list -path $path]}]
    if {[catch {read_spef {*}$options $scaled} message]} {
      check 0 parasitics "$level [file tail $spef] $path: $message"
    }
  }
  lappend parasitics "$level [file tail $spef]"
}
if {$failures} { finish }

# CONSTRAINTS
# With a built tree the SDC takes its port budgets from the mean clock arrival, as in the flow after the tree.
if {$tree_built} { set ::clock_tree_built 1 }
if {[catch {read_sdc $sdc} message]} {
  check 0 constraints "[file tail $sdc]: $message"
  finish
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
  puts "clocks propagated: top at $top_stage, partition at $partition_stage"
} else {
  puts "clocks ideal: top at $top_stage, partition at $partition_stage, a level has no tree"
}

# ANNOTATION
# Where every level is routed, each driven net must carry its extracted parasitics. A netlist that lacks cells of the
# layout, such as the antenna diodes that ORFS's 6_final.v leaves out, makes OpenSTA drop the parasitics of every net
# that names such a cell, without an error; the timing then looks better than the layout's. Outputs that drive no
# load (the tree's dummy loads, unused SRAM outputs and tie outputs) have no wire and are not counted.
if {[llength $parasitics] > 0 && ![regexp { none} $parasitics]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation \
      -> unannotated unannotated_pins partial partial_pins]} {
    check 0 annotation "report_parasitic_annotation not understood: [string range [string trim $annotation] 0 200]"
  } else {
    set missing {}
    set unloaded 0
    foreach name [concat $unannotated_pins $partial_pins] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { set pin [get_ports -quiet $name] }
      if {$pin eq ""} {
        lappend missing "$name (not found)"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
      if {[llength $loads] == 0} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
    if {[llength [concat $unannotated_pins $partial_pins]] != $unannotated + $partial} {
      lappend missing "(the list does not match the counts $unannotated and $partial)"
    }
    check [expr {[llength $missing] == 0}] annotation \
      "[llength $missing] loaded drivers without full parasitics [lrange $missing 0 4], $unloaded without loads"
  }
}
