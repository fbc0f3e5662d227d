include = "signoff/bsm.limits.toml"
design = "design.json"

[files]
synth = "build/bsm/synth/synth.v"
def = "build/bsm/final.def"
gds = "build/bsm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsm_shift.sdc"]

# SRAMS
# The layout was made with copies of the kit's LEFs that give every input an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/bsm/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/bsm/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the kit's SRAM views limit these inputs to 0.04 ns of slew, the edge of their own tables, which no cell reaches at ss; they are held to the constraints' 0.75 ns"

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
reason = "blend FIFO words are written a core cycle before the write pointer that lets the audio end read them, and stay unchanged until the read pointer frees them"

[[crossing]]
scheme = "synchroniser"
from = ["u_tuner_monitor.toggle"]
reason = "the tuner monitor's toggle changes on every tuner clock and is watched by two core flops for a missing clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_tuner_rx.word_active"]
reason = "the deserializer's word flag is stable while the tuner clock is stopped, and the core samples it only after it has found the clock missing"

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
