# Top sign-off after the monitor access ECO

include = ["signoff/rlu_top.limits.toml", "build/rlu_top/power_sources.toml", "signoff/rlu_top.design.toml"]

[files]
synth = "build/rlu_top/final/rlu_top.synth.v"
def = "build/rlu_top_monitor/final/rlu_top.def"
gds = "build/rlu_top_monitor/final/rlu_top.gds"

# The ECO blocks M2, M3 and M5 over the six monitor corridors and routes again the three scan input nets that had
# a shape there. Their new wiring changes M2 to M7 and the vias V2 to V6, so those layers are not held. Every cell,
# pin, strap and fill cell stays, and so do M1, V1 and the grid's M8, M9 and their vias.
[frozen]
start = "build/rlu_top/final/rlu_top.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only ECO that opens each slice keep-out to the chip's process and voltage monitor"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets with a shape on M2, M3 or M5 in a corridor of the released layout
[[goal]]
figure = "nets_rerouted"
max = 3
