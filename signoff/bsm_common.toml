# The power revision's target on the workload at tt, fixed before its first layout run. Release 1.1
# drew 136.8 mW, and gating the SRAM port clocks and the idle register groups is expected to give
# about 104.5 mW.
[[goal]]
figure = "power_mw"
max = 110

# POWER
# The block is fed at both ends of each met5 strap, where a parent's straps meet its supply pins.
[power]
sources.VPWR = [
    ["met5", 10.92, 51.68], ["met5", 3134.56, 51.68],
    ["met5", 10.92, 92.48], ["met5", 3134.56, 92.48],
    ["met5", 10.92, 133.28], ["met5", 3134.56, 133.28],
    ["met5", 10.92, 174.08], ["met5", 3134.56, 174.08],
    ["met5", 10.92, 214.88], ["met5", 3134.56, 214.88],
    ["met5", 10.92, 255.68], ["met5", 3134.56, 255.68],
    ["met5", 10.92, 296.48], ["met5", 3134.56, 296.48],
    ["met5", 10.92, 337.28], ["met5", 3134.56, 337.28],
    ["met5", 10.92, 378.08], ["met5", 3134.56, 378.08],
    ["met5", 10.92, 418.88], ["met5", 3134.56, 418.88],
    ["met5", 10.92, 459.68], ["met5", 3134.56, 459.68],
    ["met5", 10.92, 500.48], ["met5", 3134.56, 500.48],
    ["met5", 10.92, 541.28], ["met5", 3134.56, 541.28],
    ["met5", 10.92, 582.08], ["met5", 3134.56, 582.08],
    ["met5", 10.92, 622.88], ["met5", 3134.56, 622.88],
    ["met5", 10.92, 663.68], ["met5", 3134.56, 663.68],
    ["met5", 10.92, 704.48], ["met5", 3134.56, 704.48],
    ["met5", 10.92, 745.28], ["met5", 3134.56, 745.28],
    ["met5", 10.92, 786.08], ["met5", 3134.56, 786.08],
    ["met5", 10.92, 826.88], ["met5", 3134.56, 826.88],
    ["met5", 10.92, 867.68], ["met5", 3134.56, 867.68],
    ["met5", 10.92, 908.48], ["met5", 3134.56, 908.48],
    ["met5", 10.92, 949.28], ["met5", 3134.56, 949.28],
    ["met5", 10.92, 990.08], ["met5", 3134.56, 990.08],
    ["met5", 10.92, 1030.88], ["met5", 3134.56, 1030.88],
    ["met5", 10.92, 1071.68], ["met5", 3134.56, 1071.68],
    ["met5", 10.92, 1112.48], ["met5", 3134.56, 1112.48],
    ["met5", 10.92, 1153.28], ["met5", 3134.56, 1153.28],
    ["met5", 10.92, 1194.08], ["met5", 3134.56, 1194.08],
    ["met5", 10.92, 1234.88], ["met5", 3134.56, 1234.88],
    ["met5", 10.92, 1275.68], ["met5", 3134.56, 1275.68],
    ["met5", 10.92, 1316.48], ["met5", 3134.56, 1316.48],
    ["met5", 10.92, 1357.28], ["met5", 3134.56, 1357.28],
    ["met5", 10.92, 1398.08], ["met5", 3134.56, 1398.08],
    ["met5", 10.92, 1438.88], ["met5", 3134.56, 1438.88],
    ["met5", 10.92, 1479.68], ["met5", 3134.56, 1479.68],
    ["met5", 10.92, 1520.48], ["met5", 3134.56, 1520.48],
    ["met5", 10.92, 1561.28], ["met5", 3134.56, 1561.28],
    ["met5", 10.92, 1602.08], ["met5", 3134.56, 1602.08],
    ["met5", 10.92, 1642.88], ["met5", 3134.56, 1642.88],
    ["met5", 10.92, 1683.68], ["met5", 3134.56, 1683.68],
    ["met5", 10.92, 1724.48], ["met5", 3134.56, 1724.48],
    ["met5", 10.92, 1765.28], ["met5", 3134.56, 1765.28],
    ["met5", 10.92, 1806.08], ["met5", 3134.56, 1806.08],
    ["met5", 10.92, 1846.88], ["met5", 3134.56, 1846.88],
    ["met5", 10.92, 1887.68], ["met5", 3134.56, 1887.68],
    ["met5", 10.92, 1928.48], ["met5", 3134.56, 1928.48],
    ["met5", 10.92, 1969.28], ["met5", 3134.56, 1969.28],
    ["met5", 10.92, 2010.08], ["met5", 3134.56, 2010.08],
    ["met5", 10.92, 2050.88], ["met5", 3134.56, 2050.88],
    ["met5", 10.92, 2091.68], ["met5", 3134.56, 2091.68],
]
sources.VGND = [
    ["met5", 10.92, 31.28], ["met5", 3134.56, 31.28],
    ["met5", 10.92, 72.08], ["met5", 3134.56, 72.08],
    ["met5", 10.92, 112.88], ["met5", 3134.56, 112.88],
    ["met5", 10.92, 153.68], ["met5", 3134.56, 153.68],
    ["met5", 10.92, 194.48], ["met5", 3134.56, 194.48],
    ["met5", 10.92, 235.28], ["met5", 3134.56, 235.28],
    ["met5", 10.92, 276.08], ["met5", 3134.56, 276.08],
    ["met5", 10.92, 316.88], ["met5", 3134.56, 316.88],
    ["met5", 10.92, 357.68], ["met5", 3134.56, 357.68],
    ["met5", 10.92, 398.48], ["met5", 3134.56, 398.48],
    ["met5", 10.92, 439.28], ["met5", 3134.56, 439.28],
    ["met5", 10.92, 480.08], ["met5", 3134.56, 480.08],
    ["met5", 10.92, 520.88], ["met5", 3134.56, 520.88],
    ["met5", 10.92, 561.68], ["met5", 3134.56, 561.68],
    ["met5", 10.92, 602.48], ["met5", 3134.56, 602.48],
    ["met5", 10.92, 643.28], ["met5", 3134.56, 643.28],
    ["met5", 10.92, 684.08], ["met5", 3134.56, 684.08],
    ["met5", 10.92, 724.88], ["met5", 3134.56, 724.88],
    ["met5", 10.92, 765.68], ["met5", 3134.56, 765.68],
    ["met5", 10.92, 806.48], ["met5", 3134.56, 806.48],
    ["met5", 10.92, 847.28], ["met5", 3134.56, 847.28],
    ["met5", 10.92, 888.08], ["met5", 3134.56, 888.08],
    ["met5", 10.92, 928.88], ["met5", 3134.56, 928.88],
    ["met5", 10.92, 969.68], ["met5", 3134.56, 969.68],
    ["met5", 10.92, 1010.48], ["met5", 3134.56, 1010.48],
    ["met5", 10.92, 1051.28], ["met5", 3134.56, 1051.28],
    ["met5", 10.92, 1092.08], ["met5", 3134.56, 1092.08],
    ["met5", 10.92, 1132.88], ["met5", 3134.56, 1132.88],
    ["met5", 10.92, 1173.68], ["met5", 3134.56, 1173.68],
    ["met5", 10.92, 1214.48], ["met5", 3134.56, 1214.48],
    ["met5", 10.92, 1255.28], ["met5", 3134.56, 1255.28],
    ["met5", 10.92, 1296.08], ["met5", 3134.56, 1296.08],
    ["met5", 10.92, 1336.88], ["met5", 3134.56, 1336.88],
    ["met5", 10.92, 1377.68], ["met5", 3134.56, 1377.68],
    ["met5", 10.92, 1418.48], ["met5", 3134.56, 1418.48],
    ["met5", 10.92, 1459.28], ["met5", 3134.56, 1459.28],
    ["met5", 10.92, 1500.08], ["met5", 3134.56, 1500.08],
    ["met5", 10.92, 1540.88], ["met5", 3134.56, 1540.88],
    ["met5", 10.92, 1581.68], ["met5", 3134.56, 1581.68],
    ["met5", 10.92, 1622.48], ["met5", 3134.56, 1622.48],
    ["met5", 10.92, 1663.28], ["met5", 3134.56, 1663.28],
    ["met5", 10.92, 1704.08], ["met5", 3134.56, 1704.08],
    ["met5", 10.92, 1744.88], ["met5", 3134.56, 1744.88],
    ["met5", 10.92, 1785.68], ["met5", 3134.56, 1785.68],
    ["met5", 10.92, 1826.48], ["met5", 3134.56, 1826.48],
    ["met5", 10.92, 1867.28], ["met5", 3134.56, 1867.28],
    ["met5", 10.92, 1908.08], ["met5", 3134.56, 1908.08],
    ["met5", 10.92, 1948.88], ["met5", 3134.56, 1948.88],
    ["met5", 10.92, 1989.68], ["met5", 3134.56, 1989.68],
    ["met5", 10.92, 2030.48], ["met5", 3134.56, 2030.48],
    ["met5", 10.92, 2071.28], ["met5", 3134.56, 2071.28],
]

# SRAMS
# The layout was made with copies of the kit's LEFs that give every input an antenna gate area. The
# simulation models are the project's own, with the kit model's timing, and check the clock and
# select pins against the wrapper's rules.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/bsm/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/bsm_sram_models.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/bsm/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/bsm_sram_models.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the kit's SRAM views limit these inputs to 0.04 ns of slew, the edge of their own tables, which no cell reaches at ss. The flow holds them and every other data and control input of both ports to 0.3 ns, which the port registers beside the pins reach (worst 0.224 ns over 566 pins at ss after routing, layout of commit 0e0621c), and the constraints hold them to 0.75 ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their shift enable and the chains from scan_in to the scan_out gates are put in after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray"]
reason = "sample FIFO write pointer, Gray coded so that one bit changes per word, tuner to core through two core flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.read_gray"]
reason = "sample FIFO read pointer, Gray coded, core to tuner through two tuner flops"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage*"]
reason = "a sample FIFO word is written at the same tuner edge as the write pointer that lets the core read it, reaches the core two core cycles later through the pointer synchronizer, and stays unchanged until the read pointer frees it"

[[crossing]]
scheme = "synchroniser"
from = ["u_blend_fifo.write_gray"]
reason = "blend FIFO write pointer, Gray coded, core to audio through two audio flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_blend_fifo.read_gray"]
reason = "blend FIFO read pointer, Gray coded, audio to core through two core flops"

[[crossing]]
scheme = "qualified"
from = ["u_blend_fifo.storage*"]
reason = "a blend FIFO word is written at the same core edge as the write pointer that publishes it, reaches the audio end two audio cycles later through the pointer synchronizer, and stays unchanged until the read pointer frees it"

[[crossing]]
scheme = "synchroniser"
from = ["u_tuner_monitor.toggle"]
reason = "the tuner monitor's toggle changes on every tuner clock and is watched by two core flops for a missing clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.blend_release", "u_clock_reset.blend_stop"]
reason = "handshake between the core and audio ends of the blend FIFO around an audio reset, one level each way"

[[crossing]]
scheme = "synchroniser"
from = ["tuner_rst_n", "audio_rst_n"]
to = ["u_clock_reset.u_sync_tuner_reset.*", "u_clock_reset.u_sync_audio_reset.*"]
reason = "the core samples the tuner and audio reset pins to start the handshake that clears its end of each FIFO"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "tuner_rst_n", "audio_rst_n", "u_tuner_monitor.hold", "u_clock_reset.sample_busy",
        "u_clock_reset.sample_cleared", "u_clock_reset.blend_cleared"]
reason = "reset pins and reset requests assert the reset synchronizers of each domain at once, and two flops of that domain release them"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "bsm_viterbi"
text = ["default: begin"]
reason = "mode is a three-bit enum of five states. Reset and every case item load a named state, so the codes 5 to 7 that select the default item never occur."

[[coverage.exclude]]
module = "bsm_tracker"
text = ["end else if (bin_ready) begin"]
reason = "bin_ready is low only when bin data comes late. Inside bsm_top the FFT answers every read after exactly BIN_READ_LATENCY cycles, because its bin_pending pipeline has no stall and the tracker reads only between fft_done and post_done, while the FFT stays in STATE_POST. The branch serves a slower bin port, which the tracker's unit bench drives."
