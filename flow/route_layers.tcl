# global route capacity by layer
# The lower layers lose most to pin access and the rails' vias, so they are derated hardest. This
# keeps the detailed router out of crowded Metal2, where it spends most of its time.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
