# Signals route up to TopMetal1; TopMetal2 carries only the supply.
set_routing_layers -signal Metal2-TopMetal1

# The spine's horizontal capacity is Metal3 and Metal5 alone, and over 1,200
# nets cross its centre, so both keep all their tracks: at 0.15 the global
# route still overflowed after 22 extra iterations, at 0 it had none. Metal2
# gives up some, for pin access.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-TopMetal1 0.0
