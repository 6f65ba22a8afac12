read_db $::env(CONGESTION_ODB)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) -congestion_report_file $::env(CONGESTION_DIR)/congestion.rpt -verbose
