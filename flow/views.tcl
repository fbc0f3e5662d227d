# One corner and one mode a session: with several corners loaded, every timing view would take the
# slow corner's clock-to-output and hide hold misses in a parent.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set folder $::env(VIEW_DIR)

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views build/bsm/views
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $views/${sram}_TT_1p8V_25C.lib
}
set db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/bsm/final.odb"}]
read_db $db

# PARASITICS
# The ECO stage extracted each corner of the final database as sign-off does, beside the database; the
# func session copies that corner's file into the hand-off folder, and the shift session reads it there.
set spef $folder/bsm_top_$corner.spef
if {$mode eq "func"} {
    set extracted [file rootname $db]_[string range $corner 0 1].spef
    if {![file exists $extracted] || [file mtime $extracted] < [file mtime $db]} {
        error "views: $extracted is missing or older than $db"
    }
    file copy -force $extracted $spef
    # The copy keeps the source's date, which would leave the hand-off target older than its inputs.
    file mtime $spef [clock seconds]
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
