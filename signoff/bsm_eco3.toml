include = ["signoff/bsm.limits.toml", "signoff/bsm_common.toml"]
name = "bsm_eco3"
design = "build/eco3/design.json"

[files]
synth = "build/eco3/synth/synth.v"
def = "build/eco3/final.def"
gds = "build/eco3/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bsm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsm_shift.sdc"]

# METAL-ONLY CHANGE
# ECO 3 changes connections and the wires of the changed nets on release 1.5's final layout. Five
# spare flops become clock sinks and join scan chains: word_open on a tuner_clk leaf, and the four
# stages that time the partial word's judgement on free core_clk leaves.
[frozen]
start = "build/eco2/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["spare_4_sdfrtp_0", "spare_4_sdfrtp_1", "spare_12_sdfrtp_0", "spare_12_sdfrtp_1", "spare_5_sdfrtp_0"]
reason = "spare_4_sdfrtp_0 holds u_tuner_rx.word_open, a new sink of the leaf of u_tuner_rx.word_active, in the chain after it; spare_4_sdfrtp_1, spare_12_sdfrtp_0, spare_12_sdfrtp_1 and spare_5_sdfrtp_0 hold u_tuner_monitor.raised[0] to [3], each a new sink of the free core_clk leaf of the nearest register on the core reset, in the chain after u_tuner_monitor.partial_word"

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

# Each of the five new flops brings its clock, reset, scan enable and chain nets, so the goal is
# above ECO 2's 30.
[[goal]]
figure = "nets_rerouted"
max = 40

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["spare_4_sdfrtp_0"]
reason = "the deserializer's open-word flag is static from the moment the hold's reset reaches the deserializer until the FIFO's write end is cleared, at least four core cycles after the hold rises, and the monitor judges it from what its first flop took two cycles after the hold rose"
