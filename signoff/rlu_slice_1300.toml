# Route lookup slice sign-off, 1.3 GHz grade

include = "signoff/rlu_slice_1300.limits.toml"
design = "designs/rlu_slice_1300.json"

[files]
synth = "build/rlu_slice_1300/final/rlu_slice.synth.v"
def = "build/rlu_slice_1300/final/rlu_slice.def"
gds = "build/rlu_slice_1300/final/rlu_slice.gds"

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
