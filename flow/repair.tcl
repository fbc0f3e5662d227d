source flow/setup.tcl
source flow/modes.tcl
read_stage $::env(TREE_STAGE) 0
global_connect

# Port budgets now count from the mean arrival of the built tree.
read_modes
estimate_parasitics -placement

# PORT BUFFERS
# Ports under case analysis (scan_in, scan_out) get no buffer from placement. Every port that still
# meets other logic gets one here, and port nets are kept as they are, so that hold repair puts its
# delay cells behind the buffer and not on the port.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare} {
        set name port_[regsub -all {\W} [$bterm getName] _]
        set buffer [insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
            -buffer_name $name -net_name ${name}_net]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        [$block findInst [get_full_name $buffer]] setLocation [$box xMin] [$box yMin]
        incr added
    }
}
detailed_placement
puts "repair: $added port buffers added"
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
}

# REPAIR
# Hold is repaired to 0.15 ns at both corners, which covers the gap between estimated and extracted wires
# at ff.
repair_limits -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -max_utilization 60
repair_timing -hold -hold_margin 0.15 -max_utilization 60 -max_buffer_percent 10

# Setup repair takes out buffers and hold repair puts small ones in front of SRAM pins, so the limits are
# repaired again.
repair_limits -slew_margin 10 -cap_margin 10

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
report_group_slack repair
report_corner_slack repair
report_checks -path_delay max -group_path_count 5 > build/bsm/repair_paths.rpt
report_checks -path_delay min -group_path_count 5 > build/bsm/repair_hold.rpt
report_design_area

write_stage repair
