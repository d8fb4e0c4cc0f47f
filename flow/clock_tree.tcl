# Clock tree stage
source $::env(FLOW_DIR)/checks.tcl

# Estimate clock wires on the layer that carries the tree
# The platform's clock wire values are those of a thin layer, which would make the tree deeper than it routes.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

check_macro_clocks
report_clock_sinks
