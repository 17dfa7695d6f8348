source $::env(SPB_ROOT)/flow/lib/session.tcl
set corner $::env(VIEW_CORNER)
set directory $::env(VIEW_DIR)
set sdc $::env(SPB_ROOT)/constraints/spb_partition.func.sdc

# TIMING VIEW
# Read with SPB_VIEWS and SPB_SCAN_FREE set: no port drivers, and scan_en timed like any input so that one view serves
# both modes of the top. A routed database comes with its extracted parasitics and its built tree, and the SDC is read
# after them, so that the port budgets take the propagated mean arrival.
# The SPEF's wire capacitance is scaled to the corner (session_corner_spef).
# A database with a tree but no wires (VIEW_TREE) is timed with propagated clocks on placement estimates.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
  session_load $::env(VIEW_ODB) $corner ""
  set parasitics [session_corner_spef $::env(VIEW_SPEF) $corner $directory/parasitics]
  read_spef $parasitics
  read_sdc $sdc
} else {
  set ::clock_tree_built [info exists ::env(VIEW_TREE)]
  session_load $::env(VIEW_ODB) $corner $sdc
}

# OUTPUT LOADS
# The SDC's 20 fF on each output stands in for the top while the partition is built. write_timing_model sets port
# loads aside, but the parasitics that the SDC's timing update reduced keep them, so every clock-to-output arc carried
# the 20 fF beside the top's own load (31 to 95 ps at fast). The loads are removed and the parasitics read again.
set_load 0 [all_outputs]
if {[info exists parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# CLOCK PIN TRANSITION
# Every arc of the view is found for one slew at clk. The top's root gate (sg13g2_slgcp_1, placed beside the pin)
# drives only the partition's entry buffer, 0.143 ns of slew at the pin at slow in the top's clock tree trial k3;
# typical and fast are scaled from slow as the gate's slews at the stock tree's 124 fF were (0.60 and 0.35). Setup
# checks capture on the early slew and launches take the late one, so both are given. A driving cell is not used,
# because write_timing_model would add its delay to every arc.
set clock_slews {
  slow {min 0.12 max 0.16}
  typ  {min 0.07 max 0.10}
  fast {min 0.04 max 0.06}
}
set_input_transition -min [dict get $clock_slews $corner min] [get_ports clk]
set_input_transition -max [dict get $clock_slews $corner max] [get_ports clk]

# SHARED OUTPUT NETS
# An output port whose net also drives a cell inside (scan_out[1] feeds the buffer of sp_word[55]) loads that cell's
# path with the top's wire, which a view cannot show, since each arc sees only its own pin's load. At slow and typical
# such a net carries 0.3 pF, the capacitance limit of the kit's single-drive cells and the end of its delay tables.
# At fast, which judges hold, it carries nothing.
set shared_load 0.3
set shared_ports {}
foreach port [get_ports -filter "direction == output" *] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  lappend shared_ports $port
  if {$corner eq "fast"} continue
  set_load $shared_load $net
  puts "shared output net [get_full_name $net]: $shared_load pF"
}

set view $directory/spb_partition_$corner.lib
write_timing_model -library_name spb_partition_$corner -cell_name spb_partition $view

# DERATED INPUT CHECKS
# write_timing_model times the block with the SDC's derates set aside, and the top derates the view's delay arcs but
# never its setup and hold constraints, so each input check is timed again here with the derates. A check is the
# data delay from the port, less the capture clock's delay from clk, plus the library check (setup), or the reverse
# (hold), as write_timing_model counts it. The view's checks are scalars for an ideal input edge, while the top
# drives some partition inputs with over 2 ns, so each check becomes a table over the input's transition, at the
# kit's own constraint points up to its maximum transition.
proc derated_check {port edge delay_type} {
  set worst ""
  foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay_type -group_path_count 20 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end is_unconstrained] || [$path_end is_output_delay]} continue
    set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
    set clock [$path_end target_clk_delay]
    if {$delay_type eq "max"} {
      set check [expr {$data - $clock + [$path_end margin]}]
    } else {
      set check [expr {$clock - $data + [$path_end margin]}]
    }
    if {$worst eq "" || $check > $worst} { set worst $check }
  }
  return $worst
}

set transitions {0.0186 0.51636 1.263 2.5074}
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ne "clk"} { lappend inputs $port }
}
set derated {}
foreach transition $transitions {
  set_input_transition $transition $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {type delay_type} {setup max hold min} {
        set value [derated_check $port $edge $delay_type]
        if {$value ne ""} { dict lappend derated $name,$type,$edge [format %.5f [sta::time_sta_ui $value]] }
      }
    }
  }
}

# CLOCK-TO-OUTPUT TABLES
# write_timing_model adds the top's load to each output as if it sat at the driving cell, while several outputs reach
# their pins through long wires (scan_out[0] has 0.085 pF and up to 0.43 kOhm at slow), behind which the top's load
# costs more. Each clock-to-output table is timed again with the load at the pin, without the derates, as
# write_timing_model times it. The top counts the pin's own capacitance (the wire inside) in the load that it looks
# up, so each table starts at that capacitance and spans the model's loads beyond it. A shared output port keeps the
# model's tables, and its net stays as loaded above while the other ports are timed.
set channel [open $view]
set text [read $channel]
close $channel
if {![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text -> loads]} {
  error "view has no load table template"
}
set loads [lmap load [split $loads ,] {string trim $load}]
set external [lmap load $loads {expr {$load - [lindex $loads 0]}}]
set outputs {}
foreach port [get_ports -filter "direction == output" *] {
  if {$port ni $shared_ports} { lappend outputs $port }
}
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} { set_timing_derate $side $kind 1.0 }
}
set clocked {}
foreach load $external {
  set_load $load $outputs
  if {[info exists parasitics]} {
    read_spef $parasitics
  } else {
    estimate_parasitics -placement
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {$path_end eq "" || [$path_end is_unconstrained]} continue
      dict lappend clocked $name,cell_$edge [format %.5f [sta::time_sta_ui [$path_end data_arrival_time]]]
      dict lappend clocked $name,${edge}_transition [format %.5f [get_property $port slew_max_$edge]]
    }
  }
}
set shared_names [lmap port $shared_ports {get_full_name $port}]

# The model's own value at the pin's capacitance must agree with the table timed again there, or the two timed
# different paths.
proc model_value {index values load} {
  set i 0
  while {$i < [llength $index] - 2 && $load > [lindex $index [expr {$i + 1}]]} { incr i }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# Every setup and hold scalar of the view becomes a table. A check that the derated timing did not reach at every
# transition stops the run, and so does one whose derated value at the smallest transition is under the view's own,
# which would mean that the two timed different paths.
set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set type ""
set edge ""
set table ""
set pin_cap 0
set replaced 0
set retimed 0
set untimed {}
set below {}
set unmatched {}
set largest 0.0
set templates 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> type]} {
  } elseif {[regexp {timing_type : rising_edge;} $line]} {
    set type [expr {$pin in $shared_names ? "" : "clocked"}]
  } elseif {[regexp {timing_type : } $line]} {
    set type ""
  } elseif {$type eq "" && [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> pin_cap]} {
  } elseif {$type eq "clocked" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$type eq "clocked" && [regexp {^(\s*index_1\(")([^"]*)("\);)$} $line -> head old_index tail]} {
    set old_index [lmap load [split $old_index ,] {string trim $load}]
    set line "$head[join [lmap load $external {format %.5f [expr {$pin_cap + $load}]}] {, }]$tail"
  } elseif {$type eq "clocked" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head old tail]} {
    set values {}
    if {[dict exists $clocked $pin,$table]} { set values [dict get $clocked $pin,$table] }
    set old [lmap value [split $old ,] {string trim $value}]
    if {[llength $values] != [llength $loads]} {
      lappend untimed "$pin $table"
    } elseif {[string match cell_* $table] && abs([lindex $values 0] - [model_value $old_index $old $pin_cap]) > 0.01} {
      lappend untimed "$pin $table [lindex $values 0] against [format %.5f [model_value $old_index $old $pin_cap]]"
    } else {
      set line "$head[join $values ,]$tail"
      incr retimed
    }
  } elseif {$type ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
    set line "${indent}${edge}_constraint(view_check_template) \{"
    lappend out $line
    set line "$indent  index_1(\"[join $transitions {, }]\");"
  } elseif {$type ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);)$} $line -> head old tail]} {
    set values {}
    if {[dict exists $derated $pin,$type,$edge]} { set values [dict get $derated $pin,$type,$edge] }
    if {[llength $values] != [llength $transitions]} {
      lappend unmatched "$pin $type $edge"
    } else {
      if {[lindex $values 0] < $old - 0.001} { lappend below "$pin $type $edge [lindex $values 0] < $old" }
      set largest [expr {max($largest, [lindex $values 0] - $old)}]
      set line "$head[join $values {, }]$tail"
      incr replaced
    }
  } elseif {[regexp {^(\s*)library_features\(} $line -> indent]} {
    incr templates
    lappend out $line
    lappend out "${indent}lu_table_template(view_check_template) \{"
    lappend out "$indent  variable_1 : constrained_pin_transition;"
    set line "$indent  index_1(\"[join $transitions {, }]\");\n$indent\}"
  }
  lappend out $line
}
if {[llength $unmatched] || [llength $below] || $replaced == 0 || $templates != 1} {
  error "view checks: $replaced replaced, $templates templates, [llength $unmatched] not reached\
    [lrange $unmatched 0 4], [llength $below] under the value without derates [lrange $below 0 4]"
}
if {[llength $untimed] || $retimed == 0} {
  error "clock-to-output tables: $retimed timed again, [llength $untimed] not reached or more than 10 ps from the\
    model at the pin's capacitance [lrange $untimed 0 4]"
}
set channel [open $view w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts [format "derated input checks: %d tables of %d transitions, largest change at %.4f ns %.3f ns" \
  $replaced [llength $transitions] [lindex $transitions 0] $largest]
puts "clock-to-output tables timed again with the load at the pin: $retimed tables of [llength $loads] loads,\
  [llength $shared_names] shared ports kept as modelled"

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $directory/spb_partition.lef
  source $::env(SPB_ROOT)/flow/lib/abstract_antenna.tcl
  abstract_antenna $directory/spb_partition.lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
}
