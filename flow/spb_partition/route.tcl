# LAYER ADJUSTMENT
# Metal2 carries most pin access, so it is derated hardest to keep detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# WIRE RC BY CORNER
# Repair after global routing sees the slow corner's maximum and the fast corner's minimum wire capacitance.
source $::env(SPB_ROOT)/flow/lib/corner_rc.tcl
