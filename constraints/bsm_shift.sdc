source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode: the test clock muxes pass scan_clk to all three domains, the reset synchronizers pass the
# reset pins through, every clock gate is open and every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
set_max_transition 0.75 [current_design]

# SCAN PORTS
set outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]

# RESET PINS
# The tester holds every reset pin inactive while it shifts, since the reset synchronizers pass the pins
# straight to the flops in this mode.
set_case_analysis 1 [get_ports {core_rst_n tuner_rst_n audio_rst_n}]

# FUNCTIONAL PORTS
# The functional inputs carry no scan data and the tester holds them low while it shifts. The functional
# outputs follow the flops of the chains, so they keep a bound.
set_case_analysis 0 [get_ports {host_in_data* host_in_valid host_out_ready tuner_i tuner_q tuner_sync}]
set functional_outputs [get_ports {host_out_data* host_out_valid host_in_ready blend_quality* blend_valid}]
set_max_delay -ignore_clock_latency 6.0 -to $functional_outputs
set_false_path -hold -to $functional_outputs
