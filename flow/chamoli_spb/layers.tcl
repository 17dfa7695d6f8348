# Signals route up to TopMetal1; TopMetal2 carries only the supply.
set_routing_layers -signal Metal2-TopMetal1

# The spine's horizontal capacity is Metal3 and Metal5 alone. In the 500 um
# spine the 1,300 nets across its centre take 55% of their tracks, so every
# layer above Metal2 keeps 15% back for the detailed router. Metal2 gives up
# more, for pin access.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-TopMetal1 0.15
