# Top sign-off settings, revision C

design = "designs/rlu_top_revc.json"

# The top simulates all six slices and times a die of 32,000 cells, so every tool gets three times its usual time
patience = 3

# The tester drives all three clocks in phase in shift and capture, where the constraints time them together
related_clocks = [["clk", "csr_clk", "tck"]]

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

# Other port budgets, a fifth of the period of the port's clock
[[timing.port]]
name = ["*"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Hardened slice
[[macro]]
name = "rlu_slice"
lef = "build/rlu_slice_revc/views/rlu_slice.lef"
gds = "build/rlu_slice_revc/views/rlu_slice.gds"
# The revision C slice's own sign-off run
report = "build/signoff/rlu_slice_revc/report.json"
lib = { SS = "build/rlu_slice_revc/views/rlu_slice_SS.lib", TT = "build/rlu_slice_revc/views/rlu_slice_TT.lib", FF = "build/rlu_slice_revc/views/rlu_slice_FF.lib" }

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

# Resets, asynchronous at their pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset pin is released through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
modes = ["func", "mbist"]
reason = "the register-port reset pin is released through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP directly, and the tester holds TMS at 1 while trst_n rises, so the TAP stays in Test-Logic-Reset whichever edge takes the release"

# Table controller handshake between csr_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_table_ctrl_csr.table_request"]
reason = "the four-phase request level"

[[crossing]]
scheme = "qualified"
from = ["u_table_ctrl_csr.table_write", "u_table_ctrl_csr.table_slice", "u_table_ctrl_csr.table_memory", "u_table_ctrl_csr.table_row", "u_table_ctrl_csr.table_wdata"]
reason = "the command is held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_ctrl_core.table_acknowledge"]
reason = "the four-phase acknowledge level"

[[crossing]]
scheme = "qualified"
from = ["u_table_ctrl_core.table_rdata"]
reason = "the read word is loaded from the slice's answer before the acknowledge rises and is loaded again only by a later answer, which comes after the request has fallen or, after a core reset, reads the same row again, and no reset clears it"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_ctrl_core.running", "u_mbist_seq.busy", "u_mbist_seq.done"]
reason = "status levels for the STATUS register and the TAP"

# MBIST handshake between tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
reason = "the start level is held until the synchronized done returns"

[[crossing]]
scheme = "qualified"
from = ["u_slice_*.bist_fail_map"]
reason = "each slice holds its fail map from done until the next start, which a core reset does not clear, and the TAP captures it only after the synchronized done"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops and stitches the chains after placement"

# Power, from both ports at full rate with tenants spread over every slice. The MBIST workload, all 120 macros at
# once, is a second run of this configuration with -D workload=mbist.
[vars]
workload = "workload"

[power]
workload = "test=$workload"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a top chain segment changes clock tree through a lockup latch, from the core clock to csr_clk or tck"
