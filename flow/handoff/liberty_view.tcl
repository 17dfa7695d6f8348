source [file dirname [info script]]/port_slacks.tcl

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set liberty $::env(HANDOFF_LIBERTY)
set limit 0.020
proc fail {text} {
  puts "CHECK FAIL liberty/$::corner: $text"
  exit 1
}
foreach file [list $liberty $::env(HANDOFF_WRAPPER) $::env(HANDOFF_FIGURES) $::env(HANDOFF_SDC)] {
  if {![file exists $file] || [file size $file] == 0} { fail "missing or empty: $file" }
}

# CLOCK INSERTION
# The view must carry the insertion from the clock port to the registers, as the block's own timing gives it.
set channel [open $liberty]
set text [read $channel]
close $channel
foreach type {min_clock_tree_path max_clock_tree_path} {
  foreach edge {rise fall} {
    if {![regexp "timing_type : $type;.*?cell_$edge\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"" $text -> insertion]} {
      fail "[file tail $liberty] has no $type cell_$edge arc on its clock pin"
    }
    dict set insertions [string range $type 0 2]_$edge $insertion
  }
}

# VIEW AS ONE INSTANCE
# The SDC's derates are set back to 1, because the view carries the block's own.
if {[catch {
  read_liberty $liberty
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design ${design}_view
  source $::env(HANDOFF_SDC)
  foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} { set_timing_derate $side $kind 1.0 }
  }
  foreach clock [all_clocks] { set_propagated_clock $clock }
} message]} {
  fail "view session: $message"
}
lassign [port_slacks] view_slacks view_bounded

set channel [open $::env(HANDOFF_FIGURES)]
set own_slacks {}
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "bounded"} { set bounded [lindex $line 1] }
  if {[lindex $line 0] eq "port"} { dict set own_slacks [lindex $line 1] [lindex $line 2] }
  if {[lindex $line 0] eq "insertion"} { set own_insertion [lindex $line 1] }
}
close $channel
if {![dict size $own_slacks]} { fail "no own figures in $::env(HANDOFF_FIGURES)" }
if {![info exists own_insertion]} { fail "no own clock insertion in $::env(HANDOFF_FIGURES)" }
set insertion_error 0.0
set insertion_text {}
foreach key {min_rise max_rise min_fall max_fall} {
  set difference [expr {abs([dict get $insertions $key] - [dict get $own_insertion $key])}]
  set insertion_error [expr {max($insertion_error, $difference)}]
  lappend insertion_text [format "%s %.3f / %.3f" $key [dict get $insertions $key] [dict get $own_insertion $key]]
}
puts "clock insertion, view / own: [join $insertion_text {, }] ns"
if {$insertion_error > $limit} {
  fail [format "clock-tree path arcs differ from the block's own insertion by %.4f ns (limit %.3f)" $insertion_error $limit]
}

# COMPARISON BY PORT GROUP
# Optimism is the view's slack less the block's own on the same port and transition. A port timed on one side only
# counts as a failure.
set groups {}
set missing {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $own_slacks] [dict keys $view_slacks]]]] {
  if {$name in $bounded} continue
  regsub {\[\d+\]$} $name {} group
  set own [expr {[dict exists $own_slacks $name] ? [dict get $own_slacks $name] : {}}]
  set view [expr {[dict exists $view_slacks $name] ? [dict get $view_slacks $name] : {}}]
  foreach check {setup hold} {
    foreach edge {rise fall} {
      set key ${check}_$edge
      set has_own [dict exists $own $key]
      set has_view [dict exists $view $key]
      if {$has_own != $has_view} { lappend missing "$name $key" ; continue }
      if {!$has_own} continue
      set optimism [expr {[dict get $view $key] - [dict get $own $key]}]
      if {![dict exists $groups $group $check] || $optimism > [lindex [dict get $groups $group $check] 2]} {
        dict set groups $group $check [list [dict get $own $key] [dict get $view $key] $optimism $name]
      }
    }
  }
}

puts [format "%-16s %-6s %10s %10s %10s  %s" group check own view optimism port]
set worst -1e9
set worst_text ""
dict for {group checks} $groups {
  dict for {check figures} $checks {
    lassign $figures own view optimism name
    puts [format "%-16s %-6s %10.4f %10.4f %10.4f  %s" $group $check $own $view $optimism $name]
    if {$optimism > $worst} { set worst $optimism; set worst_text "$check at $name" }
  }
}
puts "not compared, under a path delay: [expr {[llength $bounded] ? [join $bounded { }] : "none"}]"

set summary [format "%s at %s: worst optimism %.4f ns (%s) against %.3f, %d port groups, %d ports timed on one side only" \
  [file tail $liberty] $corner $worst $worst_text $limit [dict size $groups] [llength $missing]]
if {$worst > $limit || [llength $missing] || ![dict size $groups]} {
  puts "CHECK FAIL liberty/$corner: $summary [lrange $missing 0 4]"
  exit 1
}
puts "CHECK PASS liberty/$corner: $summary"
