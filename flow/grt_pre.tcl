# =============================================================================
# grt_pre.tcl : global routing layers and capacity
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry the pin access of the cells, so they keep the most
# room for detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The repair after global routing keeps the macros' hold uncertainty
source $::env(HMC_FLOW)/macro_hold.tcl
