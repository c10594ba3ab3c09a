# ====================================================================
# grt_setup.tcl
# Routing layers and capacity before global routing
# ====================================================================

# Signals on M2 to M7 and clocks on M4 to M7. M1 carries only the
# cells' pins and rails, and M8 and M9 the supply.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
