include = ["signoff/wbo_top.limits.toml", "signoff/wbo_top.impl.toml"]
design = "designs/wbo_top.json"

[files]
synth = "build/wbo_top/synth/synth.v"
def = "build/wbo_top/final/wbo_top.def"
gds = "build/wbo_top/final/wbo_top.gds"
