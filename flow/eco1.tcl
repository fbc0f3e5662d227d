source flow/setup.tcl
source flow/modes.tcl

# ECO 1 on the routed release 1.0 database. THRESHOLDS resets with bit 8 of its high field set, so
# the one register behind that bit becomes a set flop. Every other cell keeps its master and place.
set eco_dir build/bsm/eco1
file mkdir $eco_dir
read_db build/bsm/final.odb
set_layout_rules
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_modes
set block [ord::get_db_block]
set db [ord::get_db]

# REGISTERS TO CHANGE
# Found by the net that each drives, with the set master of the same drive in place of the reset one
set set_registers {u_config.threshold_high[8]}
set changes {}
foreach name $set_registers {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco1: no net $name" }
    set register ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set register [$iterm getInst] }
    }
    set old_master [[$register getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__sdfrtp_([0-9]+)$} $old_master -> drive]} {
        error "eco1: $name is driven by $old_master, not a scan flop with reset"
    }
    lappend changes $register [$db findMaster sky130_fd_sc_hd__sdfstp_$drive]
}

# ROOM IN THE ROW
# The set flop is wider. Fill cells that abut the register in its row go, west side first, until the
# difference is free, and the legalizer then moves only the new cell, with every other cell locked.
proc abutting_filler {inst side} {
    set box [$inst getBBox]
    set bottom [$box yMin]
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    foreach other [[ord::get_db_block] getInsts] {
        if {![string match sky130_fd_sc_hd__fill_* [[$other getMaster] getName]]} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] != $bottom} continue
        if {($side eq "west" && [$other_box xMax] == $edge) || ($side eq "east" && [$other_box xMin] == $edge)} {
            return $other
        }
    }
    return ""
}

set removed_fill {}
foreach {register master} $changes {
    set needed [expr {[$master getWidth] - [[$register getMaster] getWidth]}]
    foreach side {west east} {
        set edge $register
        while {$needed > 0} {
            set filler [abutting_filler $edge $side]
            if {$filler eq ""} break
            set needed [expr {$needed - [[$filler getMaster] getWidth]}]
            lappend removed_fill [$filler getName]
            set edge $filler
        }
    }
    if {$needed > 0} { error "eco1: no room beside [$register getName]" }
}
foreach name $removed_fill {
    odb::dbInst_destroy [$block findInst $name]
}
puts "eco1: [llength $removed_fill] fill cells removed beside the changed registers ([join $removed_fill {, }])"
global_route -start_incremental

# MASTER CHANGE
# The reset pin of the old master becomes the set pin of the new one. Nets keep their names, and the
# clock and reset nets are released from dont_touch only while the pins are moved.
set changed_nets {}
set changed_registers {}
foreach {register master} $changes {
    set name [$register getName]
    lassign [$register getLocation] x y
    set orient [$register getOrient]
    set pins {}
    foreach iterm [$register getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "RESET_B"} { set pin SET_B }
        lappend pins $pin $net [$net isDoNotTouch]
        $net setDoNotTouch 0
    }
    odb::dbInst_destroy $register
    set register [odb::dbInst_create $block $master $name]
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    foreach {pin net kept} $pins {
        [$register findITerm $pin] connect $net
        $net setDoNotTouch $kept
        if {[$net getSigType] ni {POWER GROUND}} { lappend changed_nets $net }
    }
    lappend changed_registers $name [list $x $y]
    puts "eco1: $name is now [$master getName]"
}
global_connect

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed_registers [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
dict for {name before} $changed_registers {
    puts "eco1: $name placed at [join [[$block findInst $name] getLocation] { }] (was [join $before { }])"
}

# ROUTING
# The changed registers' nets lose their wires and are routed again. Everything else keeps its wiring.
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [llength $changed_nets] nets to route again ([join [lmap net $changed_nets { $net getName }] {, }])"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 1800 \
    -output_drc $eco_dir/route_drc.rpt -verbose 1

set file [open $eco_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
puts "eco1: $markers router violations, $antennas antenna violations"
if {$markers || $antennas} {
    error "eco1: $markers router violations and $antennas antenna violations left"
}

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# FINAL VIEWS
# Written before extraction, which drops the router's patches from the database.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# REPORT
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner rc} {ss max tt nom ff min} {
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $eco_dir/final_$corner.spef
}
foreach {scene corner} {ss ss ff ff shift_ss ss shift_ff ff} {
    read_spef -corner $scene $eco_dir/final_$corner.spef
}
report_corner_slack eco1/final
report_checks -path_delay max -group_path_count 5 > $eco_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 > $eco_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/final_limits.rpt
