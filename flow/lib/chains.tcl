# BUFFER CHAINS
# Repair strings single-load chains of rebuffer cells onto some paths and then cannot repair them (27 buffers and
# 2.9 ns on a read enable of the partition at route-3). chains_remove takes out every chain of min_length or more:
# each buffer in turn hands its loads to its input net and goes, in the database, so that an incremental global
# route that has started sees the change. Returns the number of buffers taken out.
proc chains_find {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_prev [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    dict set next [$inst getName] ""
  }
  dict for {name -} $next {
    set net [[[$block findInst $name] findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength $loads] == 1 && [dict exists $next [lindex $loads 0]]} {
      dict set next $name [lindex $loads 0]
      dict set has_prev [lindex $loads 0] 1
    }
  }
  set chains {}
  dict for {name -} $next {
    if {[dict exists $has_prev $name]} continue
    set chain [list $name]
    while {[dict get $next [lindex $chain end]] ne ""} { lappend chain [dict get $next [lindex $chain end]] }
    if {[llength $chain] >= $min_length} { lappend chains $chain }
  }
  return $chains
}

proc chains_remove {min_length} {
  set block [ord::get_db_block]
  set removed 0
  foreach chain [chains_find $min_length] {
    utl::info FLW 945 "chain of [llength $chain] buffers from [lindex $chain 0] to [lindex $chain end] taken out"
    foreach name $chain {
      set inst [$block findInst $name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}
