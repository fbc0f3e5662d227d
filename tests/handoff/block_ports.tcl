set mode $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)
set design $::env(PORTS_DESIGN)

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty build/bsm/views/${sram}_TT_1p8V_25C.lib
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_verilog $design
    link_design bsm_top
}
read_spef $::env(PORTS_SPEF)

# CONSTRAINTS
# The hand-off counts the budgets of the clocks in PORTS_MEAN_CLOCKS from their mean arrival, not from
# the register nearest it. The block's own session then reads its constraints with those budgets moved
# by the mean arrival that the helper gives, and the reference register left out.
set constraints $::env(PORTS_SDC)
set mean_clocks [expr {[info exists ::env(PORTS_MEAN_CLOCKS)] ? $::env(PORTS_MEAN_CLOCKS) : ""}]
if {[llength $mean_clocks]} {
    set file [open $constraints]
    set lines [split [read $file] \n]
    close $file
    set moved 0
    set clock ""
    set output {}
    foreach line $lines {
        if {[regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> clock]} {
            if {$clock in $mean_clocks} {
                set line "set outside \[list -clock $clock\]; set mean_arrival \[mean_clock_arrival $clock\]"
            }
        } elseif {$clock in $mean_clocks && [regexp {^(\s*set_(input|output)_delay\s+\{\*\}\$outside\s+-(?:max|min))\s+(-?[0-9.]+)(\s.*)$} \
                $line -> head direction value tail]} {
            set sign [expr {$direction eq "input" ? "+" : "-"}]
            set line "$head \[expr {$value $sign \$mean_arrival}\]$tail"
            incr moved
        }
        lappend output $line
    }
    if {!$moved} {
        error "block_ports: no budget of $mean_clocks found in $constraints"
    }
    set constraints [file rootname $::env(PORTS_OUT)]_mean.sdc
    set file [open $constraints w]
    puts $file [join $output \n]
    close $file
}
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
foreach clock $mean_clocks {
    puts [format "block_ports: %s budgets count from its mean arrival, %.3f ns" $clock [mean_clock_arrival $clock]]
}

source tests/handoff/port_slack.tcl
write_port_slack $mode $corner $::env(PORTS_OUT)
