s/^set kit_max_routing_layer Metal5$/set kit_max_routing_layer TopMetal1/
