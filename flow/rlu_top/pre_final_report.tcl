# Top final report hook

# Give M8 and M9 the resistance of the extraction rules. The platform leaves them at none, and the drop analysis of
# the final report stops on the grid's straps there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147
