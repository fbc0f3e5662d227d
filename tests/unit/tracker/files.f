rtl/bsm_multiplier_16x16.sv
rtl/bsm_tracker_divider.sv
rtl/bsm_tracker.sv
rtl/bsm_quality.sv
tests/unit/tracker/tb_tracker.sv
