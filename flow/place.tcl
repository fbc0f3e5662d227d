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

# Each port buffer stands beside its pin, which the floorplan set at release 1.1's place, so that the
# pin's wire stays a few microns long and the port timing of the parent does not move. Timing-driven
# placement may have replaced the buffer by another cell, which is moved instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[$buffer isFixed]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    incr moved
}
puts "place: $moved port buffers moved beside their pins"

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
