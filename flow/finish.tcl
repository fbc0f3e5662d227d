# The end of a routing stage: no router marker and no antenna violation left, then fill.
proc check_routed {stage} {
    set file [open build/bsm/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    set antennas [check_antennas -report_file build/bsm/${stage}_antennas.rpt]
    puts "$stage: $markers router violations, $antennas antenna violations"
    if {$markers || $antennas} {
        error "$stage: $markers router violations and $antennas antenna violations left"
    }
}

proc fill_rows {} {
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement
    report_design_area
}
