# Route lookup slice sign-off, revision C, 1.3 GHz grade

include = "signoff/rlu_slice_1300.limits.toml"
design = "designs/rlu_slice_1300_revc.json"

[files]
synth = "build/rlu_slice_1300_revc/final/rlu_slice.synth.v"
def = "build/rlu_slice_1300_revc/final/rlu_slice.def"
gds = "build/rlu_slice_1300_revc/final/rlu_slice.gds"


# Revision C is a functional ECO on revision B's final database. The new cells and the nets whose pins changed are
# routed again, so the signal layers and the base layers change where they lie. Every cell of revision B that the ECO
# keeps stays in its place and size, and the ports, pins, outline, clock tree and the grid's M8, M9 and their vias
# stay as in revision B.
[frozen]
start = "build/rlu_slice_1300_revb/final/rlu_slice.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "revision C, a functional ECO on revision B that adds only the cells of the changed logic and sweeps the ones that it frees"
except = [
  "_17364_", "_17377_", "_17384_", "_17403_", "_17404_", "_17442_", "_17443_", "_17444_", "_17445_", "_17482_",
  "_17483_", "_17484_", "_17485_", "_17486_", "_17524_", "_17525_", "_17526_", "_17527_", "_17540_", "_17547_",
  "_17566_", "_17567_", "_17606_", "_17607_", "_17646_", "_17647_", "_17686_", "_17687_", "_17725_", "_17726_",
  "_17727_", "_17728_", "_17766_", "_17767_", "_17768_", "_17769_", "_17808_", "_17809_", "_17850_", "_17887_",
  "_17888_", "_17889_", "_17890_", "_17891_", "_17928_", "_17929_", "_17930_", "_17931_", "_17932_", "_17950_",
  "_17957_", "_17970_", "_17971_", "_17972_", "_18011_", "_18012_", "_18013_", "_18014_", "_18027_", "_18034_",
  "_18053_", "_18054_", "_18075_", "_18113_", "_18114_", "_18115_", "_18116_", "rebuffer1274", "rebuffer1275", "rebuffer1276",
  "rebuffer788"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rlu_slice_1300.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rlu_slice_1300.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlu_slice_1300.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rlu_slice_1300.sdc"]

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
# The specification's SRAM power for IR analysis, each macro accessed every cycle, scaled from 1,200 to 1,300 MHz
macro_mw = { fakeram_32x46 = 1.625, fakeram7_128x64 = 1.625, fakeram_256x64 = 2.708, fakeram7_256x34 = 2.708 }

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
