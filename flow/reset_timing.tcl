# LIBRARIES
# One corner a session, as in the clock report.
set corner $::env(CLOCK_CORNER)
set cell_lib [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]
define_corners $corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty build/bsm/views/${sram}_TT_1p8V_25C.lib
}

# DESIGN
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
read_db build/bsm/$stage.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/bsm_func.sdc
set_propagated_clock [all_clocks]
set spef build/bsm/${stage}_$corner.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# RECOVERY AND REMOVAL
# Worst slack over every asynchronous reset or set pin of each domain's registers
set lines [list "corner $corner, $stage, wires $parasitics" ""]
lappend lines [format "%-10s %6s %10s %10s  %s" clock pins recovery removal "worst recovery pin"]
set failed 0
foreach clock {core_clk tuner_clk audio_clk} {
    set pins [all_registers -clock [get_clocks $clock] -async_pins]
    set recovery 1e9
    set removal 1e9
    set worst_pin ""
    foreach pin $pins {
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {$late ne "" && $late < $recovery} {
            set recovery $late
            set worst_pin [get_full_name $pin]
        }
        if {$early ne "" && $early < $removal} { set removal $early }
    }
    if {$recovery < 0 || $removal < 0} { set failed 1 }
    lappend lines [format "%-10s %6d %10.3f %10.3f  %s" $clock [llength $pins] $recovery $removal $worst_pin]
}
set file [open build/bsm/${stage}_resets_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failed} { error "reset timing: a recovery or removal check fails" }
