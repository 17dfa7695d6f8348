# SCAN FLOPS
# Flops become scan flops here, ahead of the power grid, because scan_replace
# crashes on this kit once the grid is built.
scan_replace
source $::env(SPB_ROOT)/flow/lib/scan.tcl
utl::info FLW 932 "top scan flops after replacement: [llength [scan_flops]]"
