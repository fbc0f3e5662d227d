include = ["signoff/bsm.limits.toml", "signoff/bsm_common.toml"]
name = "bsm_eco4"
design = "build/eco4/design.json"

[files]
synth = "build/eco4/synth/synth.v"
def = "build/eco4/final.def"
gds = "build/eco4/final.gds"

# MODES
# The spare flops of the new reset synchronizer get their bounds from the ECO's own constraints.
[[mode]]
name = "func"
sdc = ["constraints/bsm_func.sdc", "constraints/bsm_eco4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsm_shift.sdc"]

# METAL-ONLY CHANGE
# ECO 4 changes connections and the wires of the changed nets on release 1.6's final layout. Two spare
# flops beside the tuner_rst_n input buffer join word_open's scan chain and become tuner_clk sinks
# through a spare buffer of their island, which takes the input of word_open's leaf buffer.
[frozen]
start = "build/eco3/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["spare_40_sdfrtp_0", "spare_40_sdfrtp_1", "spare_40_buf_0"]
reason = "spare_40_sdfrtp_0 and spare_40_sdfrtp_1 hold u_clock_reset.u_reset_tuner_open, the release of tuner_rst_n for u_tuner_rx.word_open, in the chain after u_tuner_rx.word_open; spare_40_buf_0 clocks them as a leaf buffer on the net that feeds the tuner_clk leaf of word_open"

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

# Two new flops with their clock, reset, scan enable and chain nets, the bypass, the gate and their
# repeaters, and three revision bits
[[goal]]
figure = "nets_rerouted"
max = 25

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["spare_4_sdfrtp_0"]
reason = "the deserializer's open-word flag changes after the hold's reset only when the write end's clear or tuner_rst_n clears it, both levels that the two flops resolve, and the monitor judges it from what its first flop took two cycles after the hold rose"
