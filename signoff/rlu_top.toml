# Route lookup engine top sign-off

include = ["signoff/rlu_top.limits.toml", "build/rlu_top/power_sources.toml", "signoff/rlu_top.design.toml"]

[files]
synth = "build/rlu_top/final/rlu_top.synth.v"
def = "build/rlu_top/final/rlu_top.def"
gds = "build/rlu_top/final/rlu_top.gds"

