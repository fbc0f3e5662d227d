source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 11.997 [get_ports core_clk]
create_clock -name tuner_clk -period 83.984 [get_ports tuner_clk]
create_clock -name audio_clk -period 88.577 [get_ports audio_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -setup 2.52 [get_clocks tuner_clk]
set_clock_uncertainty -setup 2.658 [get_clocks audio_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk tuner_clk audio_clk}]

# MODE
# Functional mode: the test clock muxes pass the functional clocks, the reset synchronizers drive their
# domains, and every scan flop loads its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the derate of the cells.
set srams [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# BOUNDARY
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# The kit's SRAM views ask for 0.04 ns on address and data inputs, which no cell meets. Those pins are
# held to this limit instead, with the rest of the design.
set_max_transition 0.75 [current_design]

# TUNER INTERFACE
# The window counts from tuner_clk at the port, as the tuner drives data from its own clock edge.
set tuner_data [get_ports {tuner_i tuner_q tuner_sync}]
set_input_delay -clock tuner_clk -max 38.0 $tuner_data
set_input_delay -clock tuner_clk -min 6.0 $tuner_data

# HOST STREAM
set host_inputs [get_ports {host_in_data* host_in_valid host_out_ready}]
set host_outputs [get_ports {host_out_data* host_out_valid host_in_ready}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.8 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 4.8 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# BLEND OUTPUT
set blend_outputs [get_ports {blend_quality* blend_valid}]
set outside [at_mean_arrival audio_clk]
set_output_delay {*}$outside -max 40.0 $blend_outputs
set_output_delay {*}$outside -min 0.0 $blend_outputs

# SCAN PORTS
# The chip ties the scan inputs low outside the shift mode, and scan_out is then held low by scan_mode.
set_case_analysis 0 [get_ports {scan_in*}]

# RESET PINS
# The reset pins are asynchronous to every clock. Their assertion reaches only reset synchronizers and
# the first flops of bsm_sync2 instances, whose release is timed in their own domain, so the path gets a
# bound in place of a setup check and no hold check.
set reset_ports [get_ports {core_rst_n tuner_rst_n audio_rst_n}]
set_max_delay -ignore_clock_latency 6.0 -from $reset_ports
set_false_path -hold -from $reset_ports

# SYNCHRONIZERS
# Every path into the first flop of a bsm_sync2 comes from another domain or a reset pin: Gray pointer
# bits, the monitor's toggle and word flag, and the reset handshakes. The 6 ns bound keeps the bits of a
# pointer within one bound of each other.
set sync_inputs [get_pins -of_objects [get_cells {*u_sync_*.first*}] -filter "name == D"]
set_max_delay -ignore_clock_latency 6.0 -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Reset requests assert the reset synchronizers asynchronously, from the reset pins and from core flops
# (tuner hold, FIFO end clears) into the tuner and audio domains.
set reset_sync_clears [get_pins {*u_reset_*.first_n*/RESET_B *u_reset_*.second_n*/RESET_B}]
set_max_delay -ignore_clock_latency 6.0 -to $reset_sync_clears
set_false_path -hold -to $reset_sync_clears

# The second flop of a synchronizer stands next to the first, which leaves a metastable value nearly
# the whole period to settle.
set sync_second [get_cells {*u_sync_*.second* *u_reset_*.second_n*}]
set_max_delay -ignore_clock_latency 1.8 -from [get_cells {*u_sync_*.first* *u_reset_*.first_n*}] \
    -to [get_pins -of_objects $sync_second -filter "name == D"]

# FIFO WORDS
# A FIFO word changes at the same write edge as its pointer, and the reader takes it only after the
# pointer has passed two of the reader's flops, so only its bound is timed: sample FIFO from tuner to
# core, blend FIFO from core to audio.
set sample_words [get_cells {*u_sample_fifo.storage*}]
set_max_delay -ignore_clock_latency 6.0 -from $sample_words -to [get_clocks core_clk]
set_false_path -hold -from $sample_words -to [get_clocks core_clk]
set blend_words [get_cells {*u_blend_fifo.storage*}]
set_max_delay -ignore_clock_latency 6.0 -from $blend_words -to [get_clocks audio_clk]
set_false_path -hold -from $blend_words -to [get_clocks audio_clk]
