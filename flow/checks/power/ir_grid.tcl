# NETWORK
# No Liberty is read, so the solver takes no power of its own from the timer, and every instance draws exactly the
# power given below.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# KIT RESISTANCES
# The flow's set_layer_rc has written its own figures into the database (Metal1 ten times the kit's, the vias a
# tenth), so every layer takes the ohms a square or a cut of the kit's technology LEF again.
set in [open $::env(IR_TECH_LEF)]
set layer ""
while {[gets $in line] >= 0} {
  regsub {#.*} $line {} line
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\S} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> unit ohms]} {
    $layer setResistance $ohms
  }
}
close $in
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getRoutingLevel] >= 0} {
    puts [format "IR layer %s %.4g ohm" [$layer getName] [$layer getResistance]]
  }
}

# LOADS
# Each line holds an instance, its master and its full-load power in W.
set scale $::env(IR_SCALE)
set loads 0
set missing 0
set total 0.0
set in [open $::env(IR_POWERS)]
while {[gets $in line] >= 0} {
  lassign [split $line " "] name master power
  if {[$block findInst $name] eq "NULL"} {
    incr missing
    continue
  }
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
  set total [expr {$total + $scale * $power}]
  incr loads
}
close $in
puts [format "IR loads %d instances, %d not in the database, %.4f mW at %.2f times full load" $loads $missing \
        [expr {$total * 1e3}] $scale]

# SOLVE
# The partition is fed at its own TopMetal1 pins. The top is fed at the chip's taps from the source file.
set net $::env(IR_NET)
set options [list -net $net -voltage_file $::env(IR_VOLTAGES)]
if {$::env(IR_SOURCES) ne ""} {
  lappend options -vsrc $::env(IR_SOURCES)
}
analyze_power_grid {*}$options

# DROP AT THE LOADS
# Worst drop over the supply pins of all loads, and of each instance named in IR_PINS, from the solver's voltage
# of every pin node.
set reference [expr {$net eq "VSS" ? 0.0 : $supply}]
set worst(all) -1.0
set nodes(all) 0
set in [open $::env(IR_VOLTAGES)]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line ,] inst terminal layer x y voltage
  set inst [string map {\\ {}} $inst]
  set drop [expr {abs($reference - $voltage)}]
  foreach key [list all $inst] {
    if {$key ne "all" && $key ni $::env(IR_PINS)} { continue }
    if {![info exists worst($key)] || $drop > $worst($key)} {
      set worst($key) $drop
      set place($key) "$inst ($x, $y) $layer"
    }
    incr nodes($key)
  }
}
close $in
foreach key [concat all $::env(IR_PINS)] {
  if {[info exists place($key)]} {
    puts [format "IR worst %s %s %.4f mV at %s, %d pin nodes" $net $key [expr {$worst($key) * 1e3}] $place($key) $nodes($key)]
  } else {
    puts "IR worst $net $key none"
  }
}
