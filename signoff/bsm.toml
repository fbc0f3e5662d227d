include = ["signoff/bsm.limits.toml", "signoff/bsm_common.toml"]
design = "design.json"

[files]
synth = "build/bsm/synth/synth.v"
def = "build/bsm/final.def"
gds = "build/bsm/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bsm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsm_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tuner_rx.word_active"]
reason = "the deserializer's word flag is stable while the tuner clock is stopped, and the core samples it only after it has found the clock missing"
