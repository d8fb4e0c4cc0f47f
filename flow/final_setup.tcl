# Final report setup

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves them without one, and the drop analysis of the final report stops on that.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
