# LAYER DERATES
# The floorplan stores the derates of layers.tcl in the database, so a change there reaches the global route only
# through a new floorplan. They are set again here.
source $::env(SPB_ROOT)/flow/chamoli_spb/layers.tcl

# CLOCK NET RULES
# With the tree's non-default rules the global router kept the spine congested and dropped the rules one net at a
# time, ten extra iterations each. Without them a trial left one overflowing edge. The trunk's own nets (property
# clock_trunk, flow/chamoli_spb/clock_trunk.tcl) keep theirs.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [odb::dbBoolProperty_find $net clock_trunk] eq "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 995 "non-default rules taken off $ndr_nets clock nets"

# WIRE RC BY CORNER
# As in the partition (route-4): the flow's repair after global routing sees sign-off's slow-corner maximum and
# fast-corner minimum wire capacitance, not the platform's nominal value. Top-grt-4 read -0.147 ns on nominal RC.
source $::env(SPB_ROOT)/flow/lib/corner_rc.tcl

# WIRE RC CALIBRATED AGAINST EXTRACTION
# The platform's layer values come from a correlation on small blocks, where Metal5 is sparse: 0.086 fF/um there,
# against 0.188 fF/um that the extraction of the routed top gives in its crowded spine, so the global route read
# the top's long Metal5 nets at under half their capacitance. On the fifth make signoff run, a nand4_1 driving 738 um
# of Metal5 (_28983_ into u_merge.output_lane[3].word[17]) read 0.090 pF and -0.006 ns at global route and 0.218 pF
# and -1.659 ns extracted. rc_table.tcl is fitted to that run's routed top by flow/lib/rc_fit.py (make
# rc-calibration), and replaces the platform's values here, at each corner with its capacitance scale.
source $::env(SPB_ROOT)/flow/lib/rc_table.tcl
rc_table_apply $::env(SPB_ROOT)/flow/chamoli_spb/rc_table.tcl


# DIODES ON THE NETS THAT CROSS A PARTITION'S EDGE
# The partition's abstract shows neither its wires nor its gates behind a pin, and the kit's rules count a diode or a
# driver only from the metal that joins it, so the top's router and check_antennas pass nets that the rules, layer by
# layer on the GDS, do not. On every net with a partition pin, each partition input pin gets a diode of its own just
# outside the partition, and each top cell input a diode beside its cell unless a diode on the net stands within
# 30 um (flow/lib/gate_diodes.tcl). Only the new diodes move. The ECO's clock pin pass takes them off the partitions'
# clock nets, which it rebuilds a few micrometres long (eco_clock_pins.tcl).
source $::env(SPB_ROOT)/flow/lib/gate_diodes.tcl
gate_diodes grt [gate_diode_partition_nets] 30 1
