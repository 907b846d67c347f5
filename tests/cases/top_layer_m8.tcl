set max_routing_layer M8
