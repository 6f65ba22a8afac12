# pin access crowds Metal2, and the detailed router finishes far sooner with its reserve kept.
# Metal3 keeps 0.3, since the band mouths have only Metal3 and Metal5 across them and 0.5 overflowed there
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
# Metal5 crosses the band mouths too, and is the least used layer, so it keeps only 0.05
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal Metal2-Metal5
