# Both modes are timed at both corners, so that repairs see the scan shift paths too. The func scenes
# are the corners of setup.tcl, and the shift scenes read the same libraries.
proc read_modes {} {
    set scenes {}
    foreach {corner lib} {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95} {
        set files [list $::cell_libs/$lib.lib]
        foreach sram $::srams { lappend files $::views/${sram}_TT_1p8V_25C.lib }
        lappend scenes shift_$corner $files
    }

    # The constraints set variables of their own at global level, srams among them.
    set ::clock_tree_built 1
    read_sdc -mode func constraints/bsm_func.sdc
    set_mode shift
    foreach {scene files} $scenes {
        define_scene $scene -mode shift -liberty $files
    }
    read_sdc -mode shift constraints/bsm_shift.sdc
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# scan_mode and scan_en are held by case analysis in both modes, so the timer skips the slews of their
# trees, which sign-off checks all the same. Their case analysis is lifted in func mode while the
# limits are repaired.
proc repair_limits {args} {
    set_mode func
    set ports [get_ports {scan_mode scan_en}]
    unset_case_analysis $ports
    repair_design -case_ports {*}$args
    set_case_analysis 0 $ports
}

# Setup and hold of each scene, and the count of slew, load and fanout misses
proc report_corner_slack {stage} {
    set lines [list [format "%-8s %-9s %9s %11s" check scene WNS TNS]]
    foreach side {max min} check {setup hold} {
        foreach scene {ss ff shift_ss shift_ff} {
            lappend lines [format "%-8s %-9s %9.3f %11.3f" $check $scene \
                [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
        }
    }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    lappend lines "limit violations [regexp -all {VIOLATED} $text]"

    # SRAM data and control inputs, held to 0.3 ns by the Liberty copies
    set sram_inputs [get_pins -hierarchical -filter "direction == input" {*u_macro/din0* *u_macro/addr* *u_macro/wmask0* *u_macro/csb* *u_macro/web0}]
    set worst 0.0
    set worst_pin ""
    foreach pin $sram_inputs {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    lappend lines [format "sram input slew %.3f ns worst of %d pins at %s" $worst [llength $sram_inputs] $worst_pin]
    set file [open build/bsm/${stage}_corners.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
