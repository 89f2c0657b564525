# Route lookup slice sign-off, revision C

include = "signoff/rlu_slice.limits.toml"
design = "designs/rlu_slice_revc.json"

[files]
synth = "build/rlu_slice_revc/final/rlu_slice.synth.v"
def = "build/rlu_slice_revc/final/rlu_slice.def"
gds = "build/rlu_slice_revc/final/rlu_slice.gds"


# Revision C is a functional ECO on revision B's final database. The new cells and the nets whose pins changed are
# routed again, so the signal layers and the base layers change where they lie. Every cell of revision B that the ECO
# keeps stays in its place and size, and the ports, pins, outline, clock tree and the grid's M8, M9 and their vias
# stay as in revision B.
[frozen]
start = "build/rlu_slice_revb/final/rlu_slice.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "revision C, a functional ECO on revision B that adds only the cells of the changed logic and sweeps the ones that it frees"
except = [
  "_13929_", "_17263_", "_17281_", "_17282_", "_17283_", "_17323_", "_17363_", "_17402_", "_17442_", "_17482_",
  "_17522_", "_17562_", "_17599_", "_17600_", "_17640_", "_17649_", "_17658_", "_17659_", "_17660_", "_17700_",
  "_17740_", "_17780_", "_17820_", "_17860_", "_17898_", "_17907_", "_17915_", "_17916_", "_17917_", "_17937_",
  "_17938_", "_17959_", "_17999_", "rebuffer716", "rebuffer718"]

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

# Bounds of the design plan, section Revision C, ECO budgets
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
