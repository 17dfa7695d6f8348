# CLOCK INSERTION AT THE SINKS
# Earliest and latest arrival of each clock edge from the clock port at every register and macro clock pin, with the
# derates at 1 as write_timing_model times the block. A partition pin adds its own view's clock-tree path arcs.
proc tree_arcs {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set arcs {}
  foreach kind {min max} {
    foreach edge {rise fall} {
      set pattern [format {timing_type : %s_clock_tree_path;.*?cell_%s\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind $edge]
      if {![regexp $pattern $text -> value]} { error "[file tail $liberty] has no ${kind}_clock_tree_path cell_$edge" }
      dict set arcs ${kind}_$edge $value
    }
  }
  return $arcs
}

# The falling edge is taken from the half period, since the SDCs give no waveform.
proc pin_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set times {}
  foreach {edge mark edge_time} [list rise {\^} 0.0 fall v $half] {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock $mark \\(clock prop\\)" [$path tag]]} {
          dict lappend times ${side}_$edge [expr {1e9 * [$path arrival] - $edge_time}]
        }
      }
      $paths finish
    }
  }
  return $times
}

proc sink_insertion {clock corner} {
  report_checks -path_delay min_max -group_path_count 1 > /dev/null
  set views {}
  set result {}
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    set offset {min_rise 0 min_fall 0 max_rise 0 max_fall 0}
    if {$master eq "spb_partition"} {
      if {![dict exists $views $master]} {
        dict set views $master [tree_arcs [handoff_setting HANDOFF_PARTITION_VIEWS]/spb_partition_$corner.lib]
      }
      set offset [dict get $views $master]
    }
    set times [pin_arrivals $pin $clock]
    if {[dict size $times] != 4} continue
    incr count
    dict for {key values} $times {
      set side [lindex [split $key _] 0]
      set value [expr {($side eq "min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]) \
        + [dict get $offset $key]}]
      if {![dict exists $result $key]} {
        dict set result $key $value
      } elseif {$side eq "min"} {
        dict set result $key [expr {min([dict get $result $key], $value)}]
      } else {
        dict set result $key [expr {max([dict get $result $key], $value)}]
      }
    }
  }
  if {$count == 0} { error "no clock pin with both edges from $clock" }
  dict set result sinks $count
  return $result
}
