# Route lookup engine top sign-off, 1.3 GHz grade

include = ["signoff/rlu_top_1300.limits.toml", "build/rlu_top_1300/power_sources.toml", "signoff/rlu_top_1300.design.toml"]

[files]
synth = "build/rlu_top_1300/final/rlu_top.synth.v"
def = "build/rlu_top_1300/final/rlu_top.def"
gds = "build/rlu_top_1300/final/rlu_top.gds"
