source flow/setup.tcl
read_stage stitch

# PORT BUFFERS
# The clock pins got their buffers with the floorplan. scan_mode and scan_en are held by case analysis
# in this mode, so buffer_ports passes them over and they get theirs here.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_mode scan_en} {
    insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name ${port}_port -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.55 -random_seed 1

# REPAIR
# -case_ports builds the trees of scan_mode and scan_en as well.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10 -cap_margin 10

# LEGALIZATION
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_group_slack place
report_checks -path_delay max -group_path_count 5 > build/bsm/place_paths.rpt
report_design_area

write_stage place
