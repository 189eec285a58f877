# Routing layers and their room
# Signals stay on Metal2 to Metal5. Metal2 and Metal3 lose part of their room
# to the cell pins and the rail vias, so they are derated harder than the rest.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
