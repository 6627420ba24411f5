include = ["signoff/tca_top.limits.toml", "signoff/tca_top.common.toml"]
design = "designs/tca_top.json"

[files]
synth = "build/tca_top/results/1_synth.v"
def = "build/tca_top/results/6_final.def"
gds = "build/tca_top/results/6_final.gds"
