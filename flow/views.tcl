# One corner and one mode a session: with several corners loaded, every timing view would take the
# slow corner's clock-to-output and hide hold misses in a parent.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set folder $::env(VIEW_DIR)
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views build/bsm/views
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $views/${sram}_TT_1p8V_25C.lib
}
read_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/bsm/final.odb"}]

# PARASITICS
# The func session extracts the corner, and the shift session reads its file.
set spef $folder/bsm_top_$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# The driving cell is left out, or it would be counted into every arc of the model. The port budgets
# do not enter the model, so the block's own constraints serve every corner.
set source [open constraints/bsm_$mode.sdc]
set text [read $source]
close $source
set undriven $folder/bsm_${mode}_${corner}_undriven.sdc
set file [open $undriven w]
puts $file [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $file
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name bsm_top_${mode}_$corner -cell_name bsm_top $folder/bsm_top_${mode}_$corner.lib
file delete $undriven
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
