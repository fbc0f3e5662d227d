# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views build/bsm/views
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# The SRAMs have a typical view only, which stands in at both corners.
define_corners ss ff
foreach {corner lib} {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95} {
    read_liberty -corner $corner $cell_libs/$lib.lib
    foreach sram $srams {
        read_liberty -corner $corner $views/${sram}_TT_1p8V_25C.lib
    }
}

set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

proc read_layout_views {} {
    read_lef $::platform/lef/sky130_fd_sc_hd.tlef
    read_lef $::platform/lef/sky130_fd_sc_hd_merged.lef
    foreach sram $::srams {
        read_lef $::views/$sram.lef
    }
}

proc set_layout_rules {} {
    set_routing_layers -signal met1-met4 -clock met1-met4
    source $::platform/setRC.tcl
}

# Each stage after the floorplan starts from the database of the stage before.
proc read_stage {stage {timed 1}} {
    read_db build/bsm/$stage.odb
    set_layout_rules
    if {$timed} { read_sdc constraints/bsm_func.sdc }
}

proc write_stage {stage} {
    write_db build/bsm/$stage.odb
    write_def build/bsm/$stage.def
}

# Worst and total negative setup slack of each path group, at the corner that binds
proc report_group_slack {stage} {
    with_output_to_variable text {
        report_checks -path_delay max -format end -group_path_count 1000000 -digits 3
    }
    set groups {}
    foreach line [split $text \n] {
        if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
            dict set groups $group {count 0 worst {} total 0.0}
        } elseif {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict with groups $group {
                incr count
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                if {$slack < 0} { set total [expr {$total + $slack}] }
            }
        }
    }
    set lines {}
    dict for {group figures} $groups {
        dict with figures {
            lappend lines [format "%-14s endpoints %6d  WNS %8.3f ns  TNS %10.3f ns" $group $count $worst $total]
        }
    }
    set file [open build/bsm/${stage}_slack.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
