# Global route setup
source $::env(FLOW_DIR)/checks.tcl

add_test_modes

# Open M6 further for the global router
# With the stock share of reserved tracks a few gcell edges over the exchange macros overflowed on M6,
# where the M6 pads of the supply stacks already take tracks, while the detailed router found room there.
set_global_routing_layer_adjustment M6 $::env(M6_ROUTING_ADJUSTMENT)
