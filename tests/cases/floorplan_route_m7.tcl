# Bad setting for the floorplan check, which must fail on it
set max_routing_layer M7
