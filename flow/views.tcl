# One corner a session: with several loaded, every timing view would take the slow corner's
# clock-to-output and hide hold misses in a parent.
set corner $::env(VIEW_CORNER)
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views build/bsm/views
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
    read_liberty $views/${sram}_TT_1p8V_25C.lib
}
read_db build/bsm/final.odb

# PARASITICS
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
extract_parasitics -ext_model_file $rules
write_spef build/bsm/bsm_top_$corner.spef
read_spef build/bsm/bsm_top_$corner.spef

# CONSTRAINTS
# The input driving cell is left out, or it would be counted into every arc of the model.
set source [open constraints/bsm_func.sdc]
set text [read $source]
close $source
set sdc build/bsm/bsm_func_undriven_$corner.sdc
set file [open $sdc w]
puts $file [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name bsm_top_$corner -cell_name bsm_top build/bsm/bsm_top_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
