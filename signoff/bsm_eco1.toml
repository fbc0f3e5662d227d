include = ["signoff/bsm.limits.toml", "signoff/bsm_common.toml"]
design = "eco/design.json"

# The patched RTL, its synthesis and the ECO's layout, made by make eco1-sources, eco1-synth and eco1
[files]
synth = "build/eco1/synth/synth.v"
def = "build/bsm/eco1/final.def"
gds = "build/bsm/eco1/final.gds"

# FROZEN
# Release 1.0's routed layout is the start. The ECO turns one reset flop into a set flop of the same
# drive in its place. The set flop is two sites wider, so the fill_4 east of it becomes a fill_2.
[frozen]
start = "build/bsm/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_config.threshold_high[8]$_DFFE_PP0P_"]
reason = "THRESHOLDS resets to 0x0100_0000, so the register behind bit 8 of its high field now sets where it reset"

# ECO TARGETS
# From the plan: one master change in place, and only the six nets of the changed register rerouted.
# Fill cells are not counted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6
