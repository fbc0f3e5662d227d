# The routed copy goes to a folder of its own with parasitics beside it, as an ECO database would. The
# parasitics are placement estimates, since the copy has one routed wire.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty build/bsm/views/${sram}_TT_1p8V_25C.lib
}
read_db build/checks/routed.odb
file mkdir build/checks/eco
write_db build/checks/eco/final.odb

set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -clock -layers {met3 met4}
estimate_parasitics -placement -spef_file build/checks/eco/final_ss.spef
