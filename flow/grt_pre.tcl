# ==============================================================================
# grt_pre.tcl  Layer adjustments and padding before global route
# ==============================================================================

source $::env(FLOW_DIR)/padding.tcl

# Lower adjustments than the platform's 0.2 on the upper layers. The placer
# does not read these, since they are set only here.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
