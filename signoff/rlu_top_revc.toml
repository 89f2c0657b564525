# Route lookup engine top sign-off, revision C

include = ["signoff/rlu_top.limits.toml", "build/rlu_top/power_sources.toml", "signoff/rlu_top_revc.design.toml"]

[files]
synth = "build/rlu_top_revc/final/rlu_top.synth.v"
def = "build/rlu_top_revc/final/rlu_top.def"
gds = "build/rlu_top_revc/final/rlu_top.gds"

# Revision C is a functional ECO on revision B's final database. The new cells and the nets whose pins changed are
# routed again, so the signal layers and the base layers change where they lie. Every cell of revision B that the ECO
# keeps stays in its place and size, and the ports, pins, outline, clock tree and the grid's M8, M9 and their vias
# stay as in revision B.
[frozen]
start = "build/rlu_top_revb/final/rlu_top.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "revision C, a functional ECO on revision B that adds only the cells of the changed logic and sweeps the ones that it frees"
except = [
  "_23283_", "_23299_", "_23303_", "_23307_", "_23311_", "_23315_", "_23319_", "_23323_", "_23327_", "_23331_",
  "_23335_", "_23339_", "_23343_", "_23347_", "_23351_", "_23355_", "_23359_", "_23363_", "_23367_", "_23371_",
  "_23375_", "_23379_", "_23383_", "_23387_", "_23391_", "_23395_", "_23399_", "_23403_", "_23407_", "_23411_",
  "_23415_", "_23419_", "_23423_", "_23427_", "_23431_", "_23435_", "_23439_", "_23443_", "_23447_", "_23451_",
  "_23455_", "_23459_", "_23463_", "_23467_", "_23471_", "_23475_", "_23479_", "_23483_", "_23487_", "_23491_",
  "_23495_", "_23499_", "_23503_", "_23507_", "_23511_", "_23515_", "_23519_", "_23523_", "_23527_", "_23531_",
  "_23535_", "_23539_", "_23543_", "_23547_", "_23551_", "_33685_", "_33686_", "_33687_", "_33688_", "_33689_",
  "_33690_", "_33691_", "_33692_", "_33694_", "_33695_", "_33696_", "_33697_", "_33699_", "_33700_", "_33701_",
  "_33703_", "_33704_", "_33705_", "_33706_", "_33707_", "_33708_", "_33709_", "_33901_", "_33902_", "_33903_",
  "_34189_", "_34190_", "_34191_", "_34192_", "_34204_", "_34231_", "_34354_", "_34357_", "_34358_", "_34360_", "_34361_", "_34362_",
  "_34363_",
  "rebuffer2954", "rebuffer3547",
  "rebuffer3548", "rebuffer3570", "rebuffer4959", "rebuffer4994", "rebuffer4996", "rebuffer4997", "rebuffer4999", "rebuffer5012", "rebuffer5013", "rebuffer5048",
  "rebuffer5363", "rebuffer5364", "rebuffer5572", "rebuffer5574", "rebuffer5575", "rebuffer5578", "rebuffer5579", "rebuffer5580", "rebuffer5581", "rebuffer5582",
  "rebuffer5583", "rebuffer5584", "rebuffer5585", "rebuffer5586", "rebuffer5587", "rebuffer5588", "rebuffer5589", "rebuffer5596", "rebuffer5597", "rebuffer5598",
  "rebuffer5603", "rebuffer5605", "rebuffer5606", "rebuffer5607", "rebuffer5608", "rebuffer5609", "rebuffer5610", "rebuffer5615", "rebuffer5618", "rebuffer6581",
  "rebuffer6583", "rebuffer6584", "rebuffer6585", "rebuffer6586", "rebuffer6587", "rebuffer6588", "rebuffer6590", "rebuffer6591", "rebuffer6592", "rebuffer6593",
  "rebuffer6594", "rebuffer6598", "rebuffer6599", "rebuffer6600", "rebuffer6601", "rebuffer6603", "rebuffer6604", "rebuffer6606", "rebuffer6608", "rebuffer6610",
  "rebuffer6611", "rebuffer6612", "rebuffer6613", "rebuffer6614", "rebuffer6615", "rebuffer6618", "rebuffer6620", "rebuffer6626", "rebuffer6628", "rebuffer6629",
  "rebuffer6630", "rebuffer6632", "rebuffer6634", "rebuffer6636", "rebuffer6638", "rebuffer6639", "rebuffer6642", "rebuffer6643", "rebuffer6644", "rebuffer6645",
  "rebuffer6646", "rebuffer6647", "rebuffer6650", "rebuffer6651", "rebuffer6652", "rebuffer6654", "rebuffer6658", "rebuffer6660", "rebuffer6662", "rebuffer6668",
  "rebuffer6674", "rebuffer6675", "rebuffer6676", "rebuffer6677", "rebuffer6678", "rebuffer6787", "rebuffer6788", "rebuffer6789", "rebuffer6790", "rebuffer7715",
  "rebuffer7733", "rebuffer7734", "rebuffer7735", "rebuffer7736", "rebuffer7737", "rebuffer7738", "rebuffer7739", "rebuffer7740", "rebuffer7741", "rebuffer7742",
  "rebuffer7743", "rebuffer7744", "rebuffer7745", "rebuffer7746", "rebuffer7747", "rebuffer7748", "rebuffer7749", "rebuffer7750", "rebuffer7751", "rebuffer7766",
  "rebuffer7767", "rebuffer7768", "rebuffer7769", "rebuffer7770", "revb_1", "revb_2"]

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
