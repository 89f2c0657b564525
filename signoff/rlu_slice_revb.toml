# Route lookup slice sign-off, revision B

include = "signoff/rlu_slice.limits.toml"
design = "designs/rlu_slice_revb.json"

[files]
synth = "build/rlu_slice_revb/final/rlu_slice.synth.v"
def = "build/rlu_slice_revb/final/rlu_slice.def"
gds = "build/rlu_slice_revb/final/rlu_slice.gds"


# Revision B is a functional ECO on the released database. The new cells and the nets whose pins changed are routed
# again, so the signal layers and the base layers change where they lie. Every released cell that the ECO keeps stays
# in its place and size, and the ports, pins, outline, clock tree and the grid's M8, M9 and their vias stay as
# released.
[frozen]
start = "build/rlu_slice/final/rlu_slice.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "revision B, a functional ECO that adds only the cells of the changed logic and sweeps the released ones that it frees"
except = [
  "_11432_", "_11434_", "_11436_", "_11438_", "_11440_", "_11442_", "_11446_", "_11447_", "_11448_", "_11452_",
  "_11453_", "_11454_", "_11456_", "_11458_", "_11462_", "_11463_", "_11464_", "_16378_", "_16379_", "_16380_",
  "_16381_", "_16382_", "_16383_", "_16384_", "_16385_", "_16387_", "_16388_", "_16389_", "_16390_", "_16391_",
  "_16392_", "_16393_", "_16394_", "hold3028", "rebuffer782"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rlu_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rlu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlu_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rlu_slice.sdc"]

# Port budgets
# Each chain ends in a lockup latch that launches on the falling edge, and the top's first segment flop stands beside
# the pin, so scan_out leaves the top a tenth of the period at speed.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_pct = [0, 10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every input is registered at the slice edge and every output leaves a flip-flop, so the top's one-cycle spine hop
# to the slice can give each side 35% of the period.
[[timing.port]]
name = ["*"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SRAMs
# The views are the kit's with their placeholder internal power and leakage set to zero, so that [power] can give
# each instance the specification's figure (flow/sram_power_views.py writes them).
[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]
lib = { slow = "build/views/sram/fakeram_32x46.lib", typical = "build/views/sram/fakeram_32x46.lib", fast = "build/views/sram/fakeram_32x46.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]
lib = { slow = "build/views/sram/fakeram7_128x64.lib", typical = "build/views/sram/fakeram7_128x64.lib", fast = "build/views/sram/fakeram7_128x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
lib = { slow = "build/views/sram/fakeram_256x64.lib", typical = "build/views/sram/fakeram_256x64.lib", fast = "build/views/sram/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]
lib = { slow = "build/views/sram/fakeram7_256x34.lib", typical = "build/views/sram/fakeram7_256x34.lib", fast = "build/views/sram/fakeram7_256x34.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops and stitches the chains after placement"

# Power, from one slice taking a lookup every cycle
[power]
workload = "test=hotslice"
from_ns = "hotslice_start_ns"
to_ns = "hotslice_end_ns"
# The specification's SRAM power for IR analysis, each macro accessed every cycle
macro_mw = { fakeram_32x46 = 1.5, fakeram7_128x64 = 1.5, fakeram_256x64 = 2.5, fakeram7_256x34 = 2.5 }

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch on the slice clock, so that the top's segment can take it on another tree"

[[allow]]
what = "unread_input"
names = ["op_data[85]"]
reason = "tenant bit 5 only steers a lookup to its slice at the top; inside the slice the row is tenant bits 4 to 0 and bits 7 and 6 mark an unserved tenant"

# Bounds of the design plan, section Revision B, ECO budgets
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
