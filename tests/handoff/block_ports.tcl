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

set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

source tests/handoff/port_slack.tcl
write_port_slack $mode $corner $::env(PORTS_OUT)
