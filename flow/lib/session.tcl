# CORNERS
set ::session_corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}

# One corner of one database, with the kit's Liberty for its cells and for each SRAM master in it.
proc session_load {odb corner sdc} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set names [dict get $::session_corners $corner]
  read_db $odb
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $names stdcell].lib
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        read_liberty $sram_dir/lib/[$master getName]_[dict get $names sram].lib
      }
    }
  }
  if {$sdc ne ""} { read_sdc $sdc }
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# WIRE CAPACITANCE AT EACH CORNER
# The flow extracts nominal parasitics. Sign-off times the slow corner with the maximum wire capacitance and the fast
# one with the minimum, 12% either side of nominal, so a copy of the SPEF with its capacitance unit scaled stands in
# for each corner. The copy is written beside OUT and its path returned.
set ::session_cap_scale {slow 1.12 typ 1 fast 0.88}
proc session_corner_spef {spef corner out} {
  set scale [dict get $::session_cap_scale $corner]
  set in [open $spef]
  set text [read $in]
  close $in
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "$spef has no line '*C_UNIT 1 PF' to scale"
  }
  set copy $out.$corner.spef
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}
