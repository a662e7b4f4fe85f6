# Routing layers of the spine
#
# About 560 stream nets (activation 140, weights 144, results 266) run east
# and west along the spine, on M4 and M6 with M3, M5 and M7 for the turns.
# Beside the monitor they have the two 15 um strips between its keep-out
# and the tiles: 2 x 15 / 0.048 = 625 M4 tracks and 2 x 15 / 0.064 = 468 M6
# tracks, about twice what they need. M2 is kept mostly for the short
# connections of the spine's cells, so that the buses take the upper layers.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
