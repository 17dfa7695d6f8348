source $::env(SPB_ROOT)/flow/lib/session.tcl
set corner $::env(VIEW_CORNER)
set directory $::env(VIEW_DIR)

# TIMING VIEW
# Read with SPB_VIEWS and SPB_SCAN_FREE set: no port drivers, and scan_en timed like any input so that one view serves
# both modes of the top.
session_load $::env(VIEW_ODB) $corner $::env(SPB_ROOT)/constraints/spb_partition.func.sdc
write_timing_model -library_name spb_partition_$corner -cell_name spb_partition $directory/spb_partition_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $directory/spb_partition.lef
}
