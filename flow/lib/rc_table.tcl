# WIRE RC FROM A FITTED TABLE
# rc_table_apply FILE sets each layer's and via's resistance and capacitance from a table written by
# flow/lib/rc_fit.py, at every corner of the session, with the capacitance scaled per corner as sign-off extracts it
# (session_cap_scale in flow/lib/session.tcl). It is called after flow/lib/corner_rc.tcl, whose platform values it
# replaces on the layers that the table names; a layer missing from the table keeps the platform's value.
source [file dirname [info script]]/session.tcl
proc rc_table_apply {file} {
  if {![file readable $file]} { utl::error FLW 943 "wire RC table $file not found" }
  unset -nocomplain ::rc_table_layers ::rc_table_vias
  source $file
  if {![info exists ::rc_table_layers] || ![info exists ::rc_table_vias] || [dict size $::rc_table_layers] == 0} {
    utl::error FLW 944 "$file sets no layer table"
  }
  foreach scene [sta::scenes] {
    if {![dict exists $::session_cap_scale $scene]} { utl::error FLW 945 "corner $scene has no capacitance scale" }
    set scale [dict get $::session_cap_scale $scene]
    dict for {layer values} $::rc_table_layers {
      lassign $values capacitance resistance
      set_layer_rc -layer $layer -capacitance [expr {$capacitance * $scale}] -resistance $resistance -corner $scene
    }
    dict for {via resistance} $::rc_table_vias {
      set_layer_rc -via $via -resistance $resistance -corner $scene
    }
  }
  utl::info FLW 946 "wire RC from [file tail $file]: [dict size $::rc_table_layers] layers and\
    [dict size $::rc_table_vias] vias at [llength [sta::scenes]] corners"
}
