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
