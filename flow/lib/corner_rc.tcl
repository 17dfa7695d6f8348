# WIRE RC AT EACH CORNER
# The platform gives one set of layer and wire RC for every corner. Sign-off extracts the slow corner with the
# maximum wire capacitance and the fast one with the minimum, 12% either side of nominal (session_cap_scale in
# flow/lib/session.tcl). The platform's values are set again for each corner, with the capacitance scaled, so that
# repair after global routing sees the parasitics that sign-off will.
source [file dirname [info script]]/session.tcl
proc corner_rc_apply {} {
  set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set applied 0
  foreach name [sta::scenes] {
    if {![dict exists $::session_cap_scale $name]} {
      utl::error FLW 940 "corner $name has no capacitance scale"
    }
    set scale [dict get $::session_cap_scale $name]
    foreach line $lines {
      if {![regexp {^(set_layer_rc -layer|set_wire_rc) } $line]} continue
      if {![regexp -- {-capacitance ([0-9.eE+-]+)} $line -> cap]} continue
      regsub -- {-capacitance [0-9.eE+-]+} $line "-capacitance [expr {$cap * $scale}]" scaled
      eval "$scaled -corner $name"
      incr applied
    }
  }
  if {!$applied} { utl::error FLW 941 "no layer or wire RC found to scale" }
  utl::info FLW 942 "wire capacitance scaled per corner: $applied settings"
}
corner_rc_apply
