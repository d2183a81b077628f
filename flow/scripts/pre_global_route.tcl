# Before global route
source $::env(FLOW_DIR)/scripts/tie_padding.tcl

# Capacity kept back on each layer for the detailed router
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
