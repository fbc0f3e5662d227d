# WORD FLAG RESET SYNCHRONIZER
# ECO 4 draws u_clock_reset.u_reset_tuner_open on two spare flops, whose names the synchronizer patterns
# of the functional constraints do not reach. They get the bounds of every other reset synchronizer.
# Read after bsm_func.sdc, and only with ECO 4's layout.
set pin_release_clears [get_pins {spare_40_sdfrtp_0/RESET_B spare_40_sdfrtp_1/RESET_B}]
set_max_delay -ignore_clock_latency 6.0 -to $pin_release_clears
set_false_path -hold -to $pin_release_clears

# The second flop stands beside the first, which leaves a metastable value nearly the whole period to
# settle.
set pin_release_second [get_pins spare_40_sdfrtp_1/D]
set_max_delay -ignore_clock_latency 1.8 -from [get_cells spare_40_sdfrtp_0] -to $pin_release_second
