# ----------------------------------------------------------------------------
# layers.tcl : signal layers and global-route capacity of every stage
# ----------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5; Metal1 holds the rails and the cells'
# pins, TopMetal1 the grid. Metal2 takes the cells' pin access, so its
# capacity is cut most, and Metal3 carries most of the array's horizontal
# wires.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
