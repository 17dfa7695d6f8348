source $::env(TOP_FUNC_SDC)

# The flow leaves scan_en free, so that shift paths, which share the
# functional tree, reach hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
