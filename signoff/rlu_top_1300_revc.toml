# Route lookup engine top sign-off, revision C, 1.3 GHz grade

include = ["signoff/rlu_top_1300.limits.toml", "build/rlu_top_1300/power_sources.toml", "signoff/rlu_top_1300_revc.design.toml"]

[files]
synth = "build/rlu_top_1300_revc/final/rlu_top.synth.v"
def = "build/rlu_top_1300_revc/final/rlu_top.def"
gds = "build/rlu_top_1300_revc/final/rlu_top.gds"

# Revision C is a functional ECO on revision B's final database. The new cells and the nets whose pins changed are
# routed again, so the signal layers and the base layers change where they lie. Every cell of revision B that the ECO
# keeps stays in its place and size, and the ports, pins, outline, clock tree and the grid's M8, M9 and their vias
# stay as in revision B.
[frozen]
start = "build/rlu_top_1300_revb/final/rlu_top.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "revision C, a functional ECO on revision B that adds only the cells of the changed logic and sweeps the ones that it frees"
except = [
  "_23440_", "_23445_", "_23450_", "_23454_", "_23458_", "_23462_", "_23466_", "_23470_", "_23474_", "_23478_",
  "_23482_", "_23486_", "_23490_", "_23494_", "_23498_", "_23502_", "_23506_", "_23510_", "_23514_", "_23518_",
  "_23522_", "_23526_", "_23530_", "_23534_", "_23535_", "_23536_", "_23537_", "_23541_", "_23545_", "_23549_",
  "_23553_", "_23557_", "_23561_", "_23565_", "_23569_", "_23573_", "_23574_", "_23575_", "_23576_", "_23577_",
  "_23578_", "_23579_", "_23583_", "_23587_", "_23591_", "_23595_", "_23599_", "_23603_", "_23607_", "_23611_",
  "_23615_", "_23619_", "_23623_", "_23627_", "_23631_", "_23635_", "_23639_", "_23643_", "_23647_", "_23648_",
  "_23649_", "_23650_", "_23654_", "_23658_", "_23659_", "_23660_", "_23661_", "_23665_", "_23669_", "_23673_",
  "_23677_", "_23678_", "_23679_", "_23680_", "_23684_", "_23688_", "_30364_", "_33810_", "_33811_", "_33812_",
  "_33813_", "_33814_", "_33816_", "_33817_", "_33818_", "_33819_", "_33820_", "_33822_", "_33823_", "_33824_",
  "_33826_", "_33827_", "_33828_", "_33829_", "_33831_", "_33832_", "_33833_", "_33834_", "_34016_", "_34017_",
  "_34018_", "_34316_", "_34317_", "_34318_", "_34330_", "_34355_", "_34462_", "_34465_", "_34466_", "_34467_", "_34469_", "_34470_", "_34471_", "_34472_",
  "load_slew6730",
  "load_slew6921", "load_slew6938", "load_slew6939", "load_slew6940", "load_slew6942", "load_slew6943", "load_slew6944", "load_slew6945", "load_slew6969", "load_slew6970",
  "load_slew6971", "load_slew7159", "rebuffer1350", "rebuffer1387", "rebuffer1607", "rebuffer1608", "rebuffer1648", "rebuffer1657", "rebuffer1919", "rebuffer1933",
  "rebuffer2121", "rebuffer2140", "rebuffer2141", "rebuffer2182", "rebuffer2183", "rebuffer2192", "rebuffer2193", "rebuffer2961", "rebuffer3435", "rebuffer3436",
  "rebuffer4815", "rebuffer4886", "rebuffer5253", "rebuffer5338", "rebuffer5340", "rebuffer5341", "rebuffer5342", "rebuffer5343", "rebuffer5344", "rebuffer5346",
  "rebuffer5347", "rebuffer5349", "rebuffer5391", "rebuffer5414", "rebuffer5415", "rebuffer5419", "rebuffer5420", "rebuffer5431", "rebuffer5432", "rebuffer5433",
  "rebuffer5434", "rebuffer5459", "rebuffer5461", "rebuffer5609", "rebuffer5787", "rebuffer5853", "rebuffer6160", "rebuffer6161", "rebuffer6179", "rebuffer6182",
  "rebuffer6183", "rebuffer6184", "rebuffer6186", "rebuffer6189", "rebuffer6192", "rebuffer6194", "rebuffer6198", "rebuffer6199", "rebuffer6200", "rebuffer6201",
  "rebuffer6202", "rebuffer6203", "rebuffer6204", "rebuffer6235", "rebuffer7541", "rebuffer7854", "rebuffer7855", "rebuffer7856", "rebuffer7857", "rebuffer7858",
  "rebuffer7859", "rebuffer8093", "rebuffer8094", "rebuffer8095", "rebuffer8096", "rebuffer8099", "rebuffer8100", "rebuffer8101", "rebuffer8102", "rebuffer8103",
  "rebuffer8104", "rebuffer8105", "rebuffer8106", "rebuffer8109", "rebuffer8423", "rebuffer8424", "rebuffer8431", "rebuffer8432", "rebuffer8433", "rebuffer8489",
  "rebuffer8522", "rebuffer8523", "rebuffer8555", "rebuffer8556", "rebuffer8664", "rebuffer8665", "rebuffer8667", "rebuffer8687", "rebuffer8688", "revb_1",
  "revb_2"]

# Bounds of the design plan, section Revision C, ECO budgets
[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900
