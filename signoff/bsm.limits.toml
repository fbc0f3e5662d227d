# Putian-BSM, the specification's limits for the flat block bsm
kind = "block"
kit = "sky130hd"
cells = 76000                      # a ceiling: twice the planned 38,000

# setup at ss 1.60 V 100 C, hold at ss and ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[timing]
max_delay_ns = 6                   # synchronizer pairs 1.8, Gray pointer bits 6

# clocks, 3% of each period for setup, 50 ps for hold
[[timing.clock]]
name = ["core_clk*"]
modes = ["func"]
period_ns = 11.997
uncertainty_ns = [0.05, 0.36]
[[timing.clock]]
name = ["tuner_clk*"]
modes = ["func"]
period_ns = 83.984
uncertainty_ns = [0.05, 2.52]
[[timing.clock]]
name = ["audio_clk*"]
modes = ["func"]
period_ns = 88.577
uncertainty_ns = [0.05, 2.658]
[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# tuner data changes 6 ns to 38 ns after tuner_clk rises at the pin
[[timing.port]]
name = ["tuner_*"]
modes = ["func"]
input_ns = [6.0, 38.0]
against = "pin"

# host stream, core_clk
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# quality word and valid to the blend, audio_clk
[[timing.port]]
name = ["blend_*"]
modes = ["func"]
output_ns = [0.0, 40.0]

# scan ports at 25 MHz
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# FFT of one symbol, measured by the bench
[[goal]]
figure = "bench_fft_cycles"
max = 12000

# outline at the RTL freeze: cells and macros fill 46% of a 1.5:1 core, die 3145.48 x 2105.28 um
[[goal]]
figure = "die_area_um2"
max = 6622200
