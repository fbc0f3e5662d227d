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

# and2_0 is left out because the notch at the west edge of its NPC shape breaks npc.2 against most
# neighbours that abut it.
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

proc read_layout_views {} {
    read_lef $::platform/lef/sky130_fd_sc_hd.tlef
    read_lef $::platform/lef/sky130_fd_sc_hd_merged.lef
    foreach sram $::srams {
        read_lef $::views/$sram.lef
    }
}

# Clock nets above the leaves are routed on met3 and met4 only. The range is not kept in the database,
# and the routed tree lost up to 0.5 ns where a trunk ran a millimetre on met2.
proc set_layout_rules {} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    source $::platform/setRC.tcl
}

# PLACEMENT REGIONS
# The floorplan makes a region along each SRAM port that the logic uses, and one for the PIDS decoder.
# Their registers are kept there until the clock tree is built. The scan step rebuilds every flop, which
# drops it from its region, so each stage puts the registers back by name. Gates keep their region.
proc region_registers {region} {
    if {$region eq "pids"} { return {u_pids.*} }
    if {$region eq "tuner"} {
        return {u_tuner_rx.* u_sample_fifo.storage* u_sample_fifo.write_gray* u_sample_fifo.u_sync_read_pointer.*
                u_tuner_monitor.toggle* u_clock_reset.u_reset_tuner_*}
    }
    if {![regexp {^(store_port0|store_port1|ring_port0)_([0-3])$} $region -> port bank]} { return {} }
    set names [dict get {
        store_port0 {u_fft.write_wdata u_fft.write_addr u_fft.bin_capture}
        store_port1 {u_fft.read_capture u_fft.read_addr}
        ring_port0 {u_input_ring.bank_capture u_input_ring.bank_addr}
    } $port]
    lmap name $names { string cat $name {\[} $bank {\]*} }
}

proc fill_regions {} {
    set block [ord::get_db_block]
    set regions [$block getRegions]
    if {![llength $regions]} return
    set patterns {}
    foreach region $regions {
        foreach pattern [region_registers [$region getName]] { lappend patterns $pattern $region }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach {pattern region} $patterns {
            if {[string match $pattern $name]} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    if {$count} { puts "regions: $count registers added" }
}

# Each stage after the floorplan starts from the database of the stage before.
# The tie cell's NPC shape breaks npc.2 beside several cells (o21ai_0, and3_1, a21boi_2), so it keeps
# a site free on either side at every legalization.
proc read_stage {stage {timed 1}} {
    read_db build/bsm/$stage.odb
    set_layout_rules
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    fill_regions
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
