# Route lookup engine top sign-off

include = "signoff/rlu_top.limits.toml"
design = "designs/rlu_top.json"

# The tester drives all three clocks in phase in shift and capture, where the constraints time them together
related_clocks = [["clk", "csr_clk", "tck"]]

[files]
synth = "build/rlu_top/final/rlu_top.synth.v"
def = "build/rlu_top/final/rlu_top.def"
gds = "build/rlu_top/final/rlu_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rlu_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rlu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlu_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rlu_top.sdc"]

# Port budgets beside the lookup and register ports: a fifth of the period of the port's clock
[[timing.port]]
name = ["*"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Hardened slice
[[macro]]
name = "rlu_slice"
lef = "build/rlu_slice/views/rlu_slice.lef"
gds = "build/rlu_slice/views/rlu_slice.gds"
lib = { SS = "build/rlu_slice/views/rlu_slice_SS.lib", TT = "build/rlu_slice/views/rlu_slice_TT.lib", FF = "build/rlu_slice/views/rlu_slice_FF.lib" }

# SRAMs inside the slice
[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops and stitches the chains after placement"

# Power, from both ports at full rate with tenants spread over every slice
[power]
workload = "test=workload"
