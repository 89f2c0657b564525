# Route lookup engine top sign-off, revision B, 1.3 GHz grade

include = ["signoff/rlu_top_1300.limits.toml", "build/rlu_top_1300/power_sources.toml", "signoff/rlu_top_1300_revb.design.toml"]

[files]
synth = "build/rlu_top_1300_revb/final/rlu_top.synth.v"
def = "build/rlu_top_1300_revb/final/rlu_top.def"
gds = "build/rlu_top_1300_revb/final/rlu_top.gds"

# Revision B is a functional ECO on the released database. The new cells and the nets whose pins changed are routed
# again, so the signal layers and the base layers change where they lie. Every released cell that the ECO keeps stays
# in its place and size, and the ports, pins, outline, clock tree and the grid's M8, M9 and their vias stay as
# released.
[frozen]
start = "build/rlu_top_1300/final/rlu_top.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "revision B, a functional ECO that adds only the cells of the changed logic and sweeps the released ones that it frees"
except = [
  "_34013_", "_34014_", "_34015_"]

# Bounds of the design plan, section Revision B, ECO budgets
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
