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

# SYNCHRONIZERS
# A first stage that the placer drew away from its second is put beside it. The placer once drew the
# first stage of the audio FIFO reset 966 um from its second, towards the core_rst_n pin, and the pair
# missed its max delay by 0.13 ns.
set stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^([^$]+)\$} [string map {\\ {}} [$inst getName]] -> stem]} {
        dict set stages $stem $inst
    }
}
set pulled 0
dict for {stem second} $stages {
    if {![regexp {^(.*\.u_(?:sync|reset)_[a-z_]+)\.second(_n)?(\[\d+\])?$} $stem -> unit suffix index]} continue
    set key "$unit.first$suffix$index"
    if {![dict exists $stages $key]} continue
    set first [dict get $stages $key]
    lassign [$second getLocation] x y
    lassign [$first getLocation] first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) < [expr {30 * [$block getDbUnitsPerMicron]}]} continue
    $first setLocation [expr {$x - [[$first getMaster] getWidth]}] $y
    incr pulled
}
puts "place: $pulled synchronizer first stages moved beside their second"

source flow/spares.tcl

# REPAIR
# -case_ports builds the trees of scan_mode and scan_en as well.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10 -cap_margin 10

# LEGALIZATION
# The spares are fixed once legal, so that no later stage moves them.
detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
write_spare_list build/bsm/spare_islands.txt

# REPORT
estimate_parasitics -placement
report_group_slack place
report_checks -path_delay max -group_path_count 5 > build/bsm/place_paths.rpt
report_design_area

write_stage place
