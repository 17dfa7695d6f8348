# SCAN FLOPS
# Scan flops are found by their test pins. Clock gates have SCE but no SCD.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal strips, top to bottom when down is 1, else bottom to top.
proc scan_serpentine {flops strip down} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_location $inst] x y
    lappend keyed [list [expr {$y / $strip}] $x $inst]
  }
  set ordered {}
  set forward 1
  set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {$down} { set rows [lreverse $rows] }
  foreach row $rows {
    set members [lsearch -all -inline -exact -integer -index 0 $keyed $row]
    set members [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    foreach entry $members { lappend ordered [lindex $entry 2] }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Median x of a list of instances, in database units.
proc scan_median_x {flops} {
  set xs [lsort -integer [lmap inst $flops {lindex [scan_location $inst] 0}]]
  return [lindex $xs [expr {[llength $xs] / 2}]]
}

# PORT NETS
# The net a port reaches past its port buffer, if buffer_ports gave it one.
proc scan_inner_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} { return [$other getNet] }
      }
    }
  }
  return $net
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Drive an output port from net, taking the place of the constant that the RTL ties it to.
proc scan_drive_port {bterm net} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne ""} { $driver disconnect }
    set tie_net $port_net
    $bterm connect $net
  }

  # Remove the tie cell once it drives nothing.
  if {$tie_net ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $tie_net
    }
  }
}

# STITCH
# One chain from scan_in to scan_out through flops in the given order, with scan_en on every SCE.
proc scan_stitch_chain {flops scan_in scan_out enable_net} {
  set block [ord::get_db_block]
  set previous [scan_inner_net [$block findBTerm $scan_in]]
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    set sce [$inst findITerm SCE]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    if {[$sce getNet] ne "NULL"} { $sce disconnect }
    $scd connect $previous
    $sce connect $enable_net
    set previous [scan_output_net $inst]
  }
  scan_drive_port [$block findBTerm $scan_out] $previous
  utl::info FLW 921 "chain $scan_in to $scan_out: [llength $flops] flops"
}
