source [file dirname [info script]]/load.tcl

set report [setting CHECK_REPORT]
set insertion_limit [setting CHECK_INSERTION_LIMIT 5.1]
set skew_limit [setting CHECK_SKEW_LIMIT 0.7]
set lead_low [setting CHECK_LEAD_MIN 0.0]
set lead_high [setting CHECK_LEAD_MAX 0.5]

# TREE PRESENT
# The stage must come after the tree, and each level must hold the tree builder's buffers (clkbuf_*).
set bare {}
foreach level [concat {{}} $partition_names] stage [concat [list $top_stage] [lrepeat [llength $partition_names] $partition_stage]] {
  set prefix [expr {$level eq "" ? "" : "$level/"}]
  set buffers [llength [get_cells -quiet ${prefix}clkbuf_*]]
  set name [expr {$level eq "" ? $design : $level}]
  if {![has_tree $stage] || $buffers == 0} { lappend bare "$name ($stage, $buffers tree buffers)" }
}
if {[llength $bare]} {
  check 0 tree/$corner "no clock tree, cannot judge: [join $bare {, }]"
  finish
}

# ARRIVALS
# Each sink's arrival is the midpoint of its early and late arrival of the rising edge of clk from the clk port. The
# midpoint takes out the 5% derates, which sign-off applies to the paths themselves.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
        lappend [expr {$side eq "min" ? "early" : "late"}] [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} { return "" }
  return [expr {1e9 * ([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]
}

# SINKS
# Every register clock pin and both clock pins of every SRAM, at both levels. Clock gates are not sinks.
set sinks [dict create]
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }
foreach inst $srams {
  foreach name {A_CLK B_CLK} {
    set pin [get_pins [get_full_name $inst]/$name]
    dict set sinks [get_full_name $pin] $pin
  }
}
worst_slack -max
worst_slack -min
set times [dict create]
set unclocked {}
dict for {name pin} $sinks {
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked $name
  } else {
    dict set times $name $time
  }
}
check [expr {[llength $unclocked] == 0 && [dict size $times] > 0}] sinks/$corner [string trim \
  "[dict size $times] sinks timed from clk, [llength $unclocked] without a rising clk arrival [join [lrange $unclocked 0 4] { }]"]
if {![dict size $times]} { finish }

set ordered [lsort -real -stride 2 -index 1 $times]
lassign [lrange $ordered 0 1] first_name first_time
lassign [lrange $ordered end-1 end] last_name last_time

# INSERTION AND SKEW
check [expr {$last_time <= $insertion_limit}] insertion/$corner \
  [format "%.3f ns at %s, limit %.3f" $last_time $last_name $insertion_limit]
set skew [expr {$last_time - $first_time}]
check [expr {$skew <= $skew_limit}] skew/$corner \
  [format "%.3f ns, from %.3f at %s to %.3f, limit %.3f" $skew $first_time $first_name $last_time $skew_limit]

# LEVELS
set spans [dict create]
dict for {name time} $times {
  set level [expr {[regexp {^(u_part\d)/} $name -> part] ? $part : $design}]
  if {[dict exists $spans $level]} {
    lassign [dict get $spans $level] count low high
    dict set spans $level [list [incr count] [expr {min($low, $time)}] [expr {max($high, $time)}]]
  } else {
    dict set spans $level [list 1 $time $time]
  }
}
dict for {level span} $spans {
  lassign $span count low high
  puts [format "level %-13s %6d sinks, arrival %.3f to %.3f ns" $level $count $low $high]
}

# SRAM READ CAPTURE
# The registers that B_DOUT reaches capture the read. B_CLK must lead their clocks by lead_low to lead_high, because
# the read path leaves only about 0.76 ns at the slow corner and cannot absorb a late SRAM clock.
set details {}
foreach inst $srams {
  set name [get_full_name $inst]
  set clock_time [dict get $times $name/B_CLK]
  set captures {}
  foreach pin [sta::get_fanout -from [get_pins $name/B_DOUT*] -endpoints_only -flat] {
    set flop [$pin instance]
    set clock_pin [get_full_name [get_pins -of_objects $flop -filter "is_register_clock == 1"]]
    if {[dict exists $times $clock_pin]} { dict set captures $clock_pin [dict get $times $clock_pin] }
  }
  if {![dict size $captures]} {
    check 0 sram/$corner/$name "no capture register found from B_DOUT"
    continue
  }
  set values [dict values $captures]
  set lead_min [expr {[tcl::mathfunc::min {*}$values] - $clock_time}]
  set lead_max [expr {[tcl::mathfunc::max {*}$values] - $clock_time}]
  check [expr {$lead_min >= $lead_low && $lead_max <= $lead_high}] sram/$corner/$name \
    [format "B_CLK %.3f ns, %d capture registers lead by %.3f to %.3f, window %.3f to %.3f" \
      $clock_time [dict size $captures] $lead_min $lead_max $lead_low $lead_high]
  lappend details [list $name $clock_time $captures]
}

# REPORT
if {$report ne ""} {
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel "clock arrivals of $design at $corner, top $top_stage, partition $partition_stage"
  puts $channel "parasitics: [join $parasitics {, }]"
  puts $channel "earliest sinks"
  foreach {name time} [lrange $ordered 0 39] { puts $channel [format "  %.3f %s" $time $name] }
  puts $channel "latest sinks"
  foreach {name time} [lrange $ordered end-39 end] { puts $channel [format "  %.3f %s" $time $name] }
  foreach detail $details {
    lassign $detail name clock_time captures
    puts $channel [format "%s/B_CLK %.3f" $name $clock_time]
    foreach {pin time} [lsort -real -stride 2 -index 1 $captures] { puts $channel [format "  %.3f %+.3f %s" $time [expr {$time - $clock_time}] $pin] }
  }
  close $channel
}
finish
