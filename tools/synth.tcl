# gatesyn tools/synth.tcl OUT_DIR VIEWS_DIR TOP SDC RTL_FILE...
lassign $argv out views top sdc
set rtl [lrange $argv 4 end]
file mkdir $out

set_thread_count 4

# LIBRARIES
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $views/$macro.lef
    read_liberty $views/${macro}_TT_1p8V_25C.lib
}

# CELLS
# Scan flops, enable flops and lockup latches are left to the scan step, so that every register maps to a
# plain flop with a scan twin.
set_dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# REGISTERS
# Registers keep their RTL names and are neither merged nor inverted, so that the netlist pairs with the
# RTL register by register and the synchronizers stay two flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$rtl
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/synth_results.txt
stat -flat > $out/synth_stat.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
