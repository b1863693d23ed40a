# Global routing resources

set_routing_layers -signal Metal2-Metal5

# Metal2 is crowded by cell pins, and a lighter load there halved detailed routing time
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
