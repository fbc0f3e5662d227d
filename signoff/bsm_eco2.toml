include = ["signoff/bsm.limits.toml", "signoff/bsm_common.toml"]
name = "bsm_eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bsm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsm_shift.sdc"]

# METAL-ONLY CHANGE
# ECO 2 changes connections and the wires of the changed nets on release 1.4's final layout. The
# spare flop that holds lock_lost becomes a sink of a core_clk leaf and joins a scan chain.
[frozen]
start = "build/bsm/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["spare_6_sdfrtp_2"]
reason = "spare_6_sdfrtp_2 holds lock_lost: it is a new sink of clock_core_leaf_42 and sits in a scan chain between u_config.reg_rd_data[5] and u_config.taken_image[39]"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tuner_rx.word_active"]
reason = "the deserializer's word flag is stable while the tuner clock is stopped, and the core samples it only after it has found the clock missing"
