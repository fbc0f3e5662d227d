include = ["signoff/bsm.limits.toml", "signoff/bsm_common.toml"]
design = "design.json"

[files]
synth = "build/bsm/synth/synth.v"
def = "build/bsm/final.def"
gds = "build/bsm/final.gds"
