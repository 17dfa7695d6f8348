source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/port_slacks.tcl

set design [handoff_setting HANDOFF_DESIGN]
handoff_load [handoff_setting HANDOFF_ODB] [handoff_setting HANDOFF_SPEF] [handoff_setting HANDOFF_CORNER] \
  [handoff_setting HANDOFF_SDC]

# WRAPPER
# The view is timed as one instance in a module with the block's own ports, so that the same SDC reads on both.
set buses {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set direction [expr {[$term getIoType] eq "OUTPUT" ? "output" : "input"}]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] direction high low
      dict set buses $base [list $direction [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
    } else {
      dict set buses $base [list $direction $bit $bit]
    }
  } else {
    dict set buses $name [list $direction "" ""]
  }
}
set channel [open [handoff_setting HANDOFF_WRAPPER] w]
puts $channel "module ${design}_view ([join [dict keys $buses] {, }]);"
dict for {name range} $buses {
  lassign $range direction high low
  puts $channel "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
}
puts $channel "  $design u_view ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel

# OWN SLACKS
lassign [port_slacks] slacks bounded
set channel [open [handoff_setting HANDOFF_FIGURES] w]
puts $channel [list bounded $bounded]
dict for {name figures} $slacks { puts $channel [list port $name $figures] }
close $channel
puts "[dict size $slacks] ports timed, [llength $bounded] under a path delay"

# CLOCK INSERTION
source [file dirname [info script]]/insertion.tcl
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} { set_timing_derate $side $kind 1.0 }
}
set insertion [sink_insertion [get_name [lindex [all_clocks] 0]] [handoff_setting HANDOFF_CORNER]]
set channel [open [handoff_setting HANDOFF_FIGURES] a]
puts $channel [list insertion $insertion]
close $channel
puts [format "clock insertion at %d sinks: rise %.3f to %.3f ns" [dict get $insertion sinks] \
  [dict get $insertion min_rise] [dict get $insertion max_rise]]
