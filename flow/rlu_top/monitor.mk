# Monitor access ECO settings

# Corridors from each slice keep-out to its die edge, kept free of the block's shapes on these layers
export MONITOR_CORRIDOR_LAYERS = M2 M3 M5

# Supply straps over each keep-out that the monitor's vias land on
export MONITOR_SUPPLY_LAYER = M7

# Signals that each corridor must carry, an allowance for the monitor's interface
export MONITOR_SIGNALS = 16

# Via layer under those straps, open in the abstract only beneath them
export MONITOR_SUPPLY_CUT = V6
