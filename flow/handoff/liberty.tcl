source [file dirname [info script]]/load.tcl

set design [handoff_setting HANDOFF_DESIGN]
set corner [handoff_setting HANDOFF_CORNER]
set out [handoff_setting HANDOFF_LIBERTY]
handoff_load [handoff_setting HANDOFF_ODB] [handoff_setting HANDOFF_SPEF] $corner [handoff_setting HANDOFF_SDC]

# MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $out.raw

# BOUNDARY TIMING WITH THE DERATES
# write_timing_model sets the SDC's derates aside, so its setup and hold constraints and its clock-to-output leave out
# the 5% on-chip variation that sign-off applies inside the block (0.25 ns at the partition pins). The same figures
# are measured here with the derates, from zero port delays at the clock's ideal edge, no uncertainty and no
# external load, and written into the model.
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
set_load 0 $outputs

# Inputs under a path delay exception (the reset's bound) keep the model's own check against the clock, since their
# slack is measured against the bound instead.
set bounded {}
foreach port $inputs {
  foreach end [sta::find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_path_delay]} { lappend bounded [get_full_name $port] }
  }
}

proc port_figures {} {
  set figures {}
  foreach port $::inputs {
    set name [get_full_name $port]
    if {$name in $::bounded} continue
    foreach edge {rise fall} {
      set setup [get_property $port slack_max_$edge]
      set hold [get_property $port slack_min_$edge]
      if {abs($setup) < 1e6} { dict set figures $name setup_$edge [expr {$::period - $setup}] }
      if {abs($hold) < 1e6} { dict set figures $name hold_$edge [expr {-$hold}] }
    }
  }
  foreach port $::outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set late [get_property $port slack_max_$edge]
      set early [get_property $port slack_min_$edge]
      if {abs($late) < 1e6} { dict set figures $name late_$edge [expr {$::period - $late}] }
      if {abs($early) < 1e6} { dict set figures $name early_$edge $early }
    }
  }
  return $figures
}

set derated [port_figures]
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} { set_timing_derate $side $kind 1.0 }
}
set plain [port_figures]

# CLOCK INSERTION
# At the top, write_timing_model's clock-tree path arcs do not follow the partitions' trees (the seventh run's slow
# view read 4.44 ns for the minimum and 1.69 ns for the maximum), so both arcs take the sinks' arrivals measured here.
source [file dirname [info script]]/insertion.tcl
set insertion [sink_insertion [get_name $clock] $corner]

# REWRITE
# Setup and hold take the derated figures. Each clock-to-output table is moved by the derate's share of the latest
# path, and a copy moved to the earliest path is added for hold analysis. OpenSTA keeps only one of two arcs that
# differ in min_delay_flag alone, so the copy also carries its own sdf_cond.
proc figure {name key} {
  if {![dict exists $::derated $name $key]} { error "no $key figure for $name" }
  dict get $::derated $name $key
}

proc shift_values {text shift} {
  set result ""
  set start 0
  foreach {whole values} [regexp -all -inline -indices {values\("([^"]*)"\)} $text] {
    append result [string range $text $start [expr {[lindex $values 0] - 1}]]
    set numbers [lmap value [split [string range $text {*}$values] ,] { format %.5f [expr {[string trim $value] + $shift}] }]
    append result [join $numbers ,]
    set start [expr {[lindex $values 1] + 1}]
  }
  append result [string range $text $start end]
}

proc constraint_group {group name kind} {
  if {$name in $::bounded} { return $group }
  foreach {edge table} {rise rise_constraint fall fall_constraint} {
    if {![regexp "$table\\(" $group]} continue
    set value [format %.5f [figure $name ${kind}_$edge]]
    set pattern [string map [list TABLE $table] {(TABLE\(scalar\) \{\s*values\(")[^"]*("\))}]
    if {![regsub $pattern $group "\\1$value\\2" group]} { error "$name: no scalar $table in its $kind group" }
  }
  return $group
}

# An output whose paths are false in this mode (the scan outputs in func) has no figure and keeps the model's arc.
proc output_groups {group name} {
  if {![dict exists $::derated $name]} {
    lappend ::untimed $name
    return $group
  }
  set late $group
  set early $group
  foreach {edge table} {rise cell_rise fall cell_fall} {
    set plain_late [dict get $::plain $name late_$edge]
    if {![regexp [string map [list TABLE $table] {TABLE\([^)]*\) \{[^\}]*\}}] $group table_text]} {
      error "$name: no $table in its clock-to-output group"
    }
    set late_text [shift_values $table_text [expr {[figure $name late_$edge] - $plain_late}]]
    set early_text [shift_values $table_text [expr {[figure $name early_$edge] - $plain_late}]]
    set late [string map [list $table_text $late_text] $late]
    set early [string map [list $table_text $early_text] $early]
  }
  regsub {timing_type : rising_edge;} $early "timing_type : rising_edge;\n        min_delay_flag : true;\n        sdf_cond : \"early\";" early
  return "$late\n      $early"
}

set channel [open $out.raw]
set text [read $channel]
close $channel
set result ""
set start 0
set counts {setup 0 hold 0 output 0 tree 0}
set untimed {}
set pins [regexp -all -inline -indices {pin\("[^"]+"\) \{} $text]
foreach pin_range $pins {
  set pin_start [lindex $pin_range 0]
  regexp -start $pin_start {pin\("([^"]+)"\)} $text -> name
  set depth 0
  for {set index [lindex $pin_range 1]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} { incr depth } elseif {$char eq "\}"} { incr depth -1; if {$depth == 0} break }
  }
  set body [string range $text $pin_start $index]
  set new_body ""
  set body_start 0
  foreach group_range [regexp -all -inline -indices {timing\(\) \{.*?\n      \}} $body] {
    set group [string range $body {*}$group_range]
    append new_body [string range $body $body_start [expr {[lindex $group_range 0] - 1}]]
    if {[regexp {timing_type : setup_rising;} $group]} {
      set group [constraint_group $group $name setup]
      dict incr counts setup
    } elseif {[regexp {timing_type : hold_rising;} $group]} {
      set group [constraint_group $group $name hold]
      dict incr counts hold
    } elseif {[regexp {timing_type : rising_edge;} $group]} {
      set group [output_groups $group $name]
      dict incr counts output
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $group -> kind]} {
      foreach edge {rise fall} {
        set value [format %.5f [dict get $insertion ${kind}_$edge]]
        set pattern [format {(cell_%s\(scalar\) \{\s*values\(")[^"]*("\))} $edge]
        if {![regsub $pattern $group "\\1$value\\2" group]} {
          error "$name: no scalar cell_$edge in its ${kind}_clock_tree_path"
        }
      }
      dict incr counts tree
    }
    append new_body $group
    set body_start [expr {[lindex $group_range 1] + 1}]
  }
  append new_body [string range $body $body_start end]
  append result [string range $text $start [expr {$pin_start - 1}]] $new_body
  set start [expr {$index + 1}]
}
append result [string range $text $start end]
if {[dict get $counts tree] != 2} { error "[dict get $counts tree] clock-tree path arcs found, 2 expected" }
set channel [open $out w]
puts -nonewline $channel $result
close $channel
file delete $out.raw
puts "[file tail $out]: model kept for [llength $bounded] inputs under a path delay ([join $bounded { }])"
puts "[file tail $out]: derated setup on [dict get $counts setup] pins, hold on [dict get $counts hold],\
  clock-to-output on [expr {[dict get $counts output] - [llength $untimed]}] with an early copy each,\
  [llength $untimed] outputs untimed in this mode kept as modelled"
puts [format "%s: clock-tree path arcs from %d sinks, rise %.3f to %.3f ns, fall %.3f to %.3f ns" [file tail $out] \
  [dict get $insertion sinks] [dict get $insertion min_rise] [dict get $insertion max_rise] [dict get $insertion min_fall] \
  [dict get $insertion max_fall]]
