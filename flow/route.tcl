source flow/setup.tcl
source flow/modes.tcl
source flow/finish.tcl
read_stage repair 0
global_connect

read_modes

# SRAM CLOCK PINS
# The tree reaches some SRAM clock pins with long met4 wires, and sign-off's antenna check gives a macro
# pin on met4 no credit for the driver's diffusion. A diode beside each clock pin protects it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master antenna_[string map {. _} [$inst getName]]_$pin]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm DIODE] connect $net
        $net setDoNotTouch $kept
    }
}

# PORT GATES DURING ROUTING
# The router keeps a clock net to met3 and met4 only while it reaches no register clock pin, and a port
# gate's clock pin counts as one. It ran up to 1.8 mm of the trunks that carry port gates on met2, whose
# far ends then saw 0.8 ns edges at ss. While trunks are routed, each such gate's clock pin is taken
# off its trunk and a buffer beside the gate stands in for it as the trunk's load. The repairs on global
# routes see the SRAM clock pins unclocked, and those on extracted wires see them clocked.
set stand_ins {}
proc stand_in_for_gates {{nets all}} {
    set block [ord::get_db_block]
    foreach gate [$block getInsts] {
        if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL" || ![string match clock_* [$net getName]]} continue
        if {$nets ne "all" && [$net getName] ni $nets} continue
        set name clock_[regsub -all {\W+} [$gate getName] _]_stand_in
        set stand_in [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1] $name]
        $stand_in setLocation {*}[$gate getLocation]
        $stand_in setPlacementStatus PLACED
        $net setDoNotTouch 0
        $clock_pin disconnect
        [$stand_in findITerm A] connect $net
        $net setDoNotTouch 1
        $stand_in setDoNotTouch 1
        lappend ::stand_ins $gate $stand_in $net
    }
    puts "route: [expr {[llength $::stand_ins] / 3}] port gates stood in for"
}

# Each gate goes back once its trunk is routed in detail, outside an incremental session, so that the
# global router does not route the trunk again. Another detailed route then joins the gate to its
# trunk's wire beside the stand-in and keeps the rest of the wire.
proc return_gates {} {
    foreach {gate stand_in net} $::stand_ins {
        $net setDoNotTouch 0
        $stand_in setDoNotTouch 0
        odb::dbInst_destroy $stand_in
        [$gate findITerm CLK] connect $net
        $net setDoNotTouch 1
    }
    set ::stand_ins {}
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 3600 \
        -output_drc build/bsm/route_drc.rpt -verbose 1 {*}[detailed_route_options]
}
stand_in_for_gates
global_connect
detailed_placement

# CLOCK WIRES
# The wires above the leaves run up to 2.4 mm from the root, and the trunks leave it together through
# the middle channel. Where the router put a few hundred microns of one on met2 there, its far end saw
# 0.9 to 1.0 ns edges at ss against the 0.75 ns limit, and the rebalanced tree grew to 3.4 ns. The tool's
# own way of holding the wires longer than 400 um to their layers and routing them first, if it has
# one, is in the route hook, which may redefine the two procs below. Holding all 286 put 26 gcell edges
# over capacity.
proc clock_wires {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^clock_[a-z0-9_]+_(root|hub|trunk)_[0-9]+(_delay_[0-9]+)?_clock$} [$net getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > 400 * [[ord::get_db_block] getDbUnitsPerMicron]} { lappend names [$net getName] }
    }
    return $names
}
proc hold_clock_wires {} {}
proc hold_short_nets {names} {}
proc detailed_route_options {} { return {} }
if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
}
hold_clock_wires

# GLOBAL ROUTE
# met1 and met2 keep a tenth of their tracks for pin access, and every wire stays on the tracks. A few
# gcell edges in the densest logic can end a track or two into that reserve, which detailed routing
# absorbs. More than 40 such edges stop the flow. The register groups' gates of release 1.2 put 26
# there, along the middle channel and under the twiddle and survivor RAMs.
set_global_routing_layer_adjustment met1-met2 0.1
set_global_routing_layer_adjustment met3-met4 0.0
# Each step's report is kept, numbered, and the places of its edges are printed.
set congestion_step 0
proc check_overflow {step} {
    set edges 0
    set places {}
    if {[file exists build/bsm/route_congestion.rpt]} {
        set file [open build/bsm/route_congestion.rpt]
        set text [read $file]
        close $file
        set edges [regexp -all -line {^violation type} $text]
        foreach {-> x y} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\)} $text] {
            lappend places [format "(%.0f, %.0f)" $x $y]
        }
        file copy -force build/bsm/route_congestion.rpt build/bsm/route_congestion_[incr ::congestion_step].rpt
        file rename -force build/bsm/route_congestion.rpt build/bsm/route_congestion_last.rpt
    }
    puts "route: $edges gcell edges over the adjusted capacity after $step [join [lrange $places 0 9] {, }]"
    if {$edges > 40} {
        error "route: $edges gcell edges over the adjusted capacity after $step"
    }
}
file delete -force build/bsm/route_congestion.rpt
global_route -keep_to_tracks -allow_congestion -congestion_iterations 100 \
    -congestion_report_file build/bsm/route_congestion.rpt -verbose
check_overflow "global routing"
estimate_parasitics -global_routing
report_corner_slack global_route

# REPAIR ON GLOBAL ROUTES
# Nets rerouted after the first round can detour round the crowded places, so a second round repairs
# what they broke. Slew and load keep a wider margin here, because detailed routes run longer still.
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_limits -slew_margin 25 -cap_margin 20
    repair_timing -setup -setup_margin 0.05 -max_utilization 60
    repair_timing -hold -hold_margin 0.15 -max_utilization 60 -max_buffer_percent 10
    detailed_placement
    global_route -end_incremental -congestion_report_file build/bsm/route_congestion.rpt
    check_overflow "repair round $round"
    estimate_parasitics -global_routing
}
report_corner_slack repair_global_route

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement
estimate_parasitics -global_routing
report_corner_slack groute
report_group_slack groute
write_stage groute

# Detailed routing starts only with setup nearly met.
if {[worst_slack -max] < -0.1} {
    error "route: setup misses by [format %.3f [expr {-[worst_slack -max]}]] ns on global routes"
}

# DECAP
# Each cell's capacitance is the gate area of its two transistors at about 8.2 fF/um2 of thin oxide.
# The 200 pF target is about the charge that the logic switches in one cycle.
analyze_power_grid -net VPWR -source_type STRAPS
insert_decap -target_cap 200 -net VPWR -cells {
    sky130_fd_sc_hd__decap_12 0.055
    sky130_fd_sc_hd__decap_8 0.034
    sky130_fd_sc_hd__decap_6 0.023
    sky130_fd_sc_hd__decap_4 0.012
}
global_connect

# Slow corner with the maximum RC rules, typical with the nominal and fast with the minimum, as sign-off
# does. The typical parasitics serve the clock report alone.
proc extract_corners {stage} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    foreach {corner rc} {ss max tt nom ff min} {
        extract_parasitics -ext_model_file $rules.$rc.calibre
        write_spef build/bsm/${stage}_$corner.spef
    }
    foreach {scene corner} {ss ss ff ff shift_ss ss shift_ff ff} {
        read_spef -corner $scene build/bsm/${stage}_$corner.spef
    }
    report_corner_slack $stage
}

# DETAILED ROUTE
# A route that is still short of clean after an hour is stopped and fails.
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 3600 \
    -output_drc build/bsm/route_drc.rpt -verbose 1 {*}[detailed_route_options]
return_gates
write_stage route

# SLOW TRUNK WIRES
# A leaf or delay cell that sees more than 0.7 ns at ss at the end of its trunk's wire gets a clkbuf_16
# halfway along that wire, and the changed wires are routed and extracted again before the tree is
# evened out. Even held to met3 and met4, the router ran 1.4 mm of the survivor RAM's trunk on met2
# through the crowded middle channel, and its far end saw 1.0 ns against the 0.75 ns limit. Most trunk
# ends see 0.5 to 0.66 ns, and repeaters on all above 0.6 ns put 66 gcell edges over capacity.
#
# A slow trunk is first routed again on its own, from its global route on, as the first net of the
# detailed route. The detailed router put one or two trunks on met2 in most runs, each a different one,
# where the trunks leave the root slot through the central gap of the ring row.
proc slow_trunks {} {
    set slow {}
    foreach trunk [[ord::get_db_block] getInsts] {
        if {![regexp {^clock_[a-z0-9_]+_trunk_[0-9]+$} [$trunk getName]]} continue
        foreach iterm [$trunk getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 0.7} {
                    lappend slow $trunk $load
                }
            }
        }
    }
    return $slow
}
extract_corners route
set slow [slow_trunks]
for {set round 1} {$round <= 2 && [llength $slow]} {incr round} {
    set nets [lsort -unique [lmap {trunk load} $slow { [$load getNet] getName }]]
    unset_dont_touch [get_cells clock_*]
    unset_dont_touch [get_nets clock_*]
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $net
        }
    }
    stand_in_for_gates $nets
    set_dont_touch [get_cells clock_*]
    set_dont_touch [get_nets clock_*]
    global_route -end_incremental -congestion_report_file build/bsm/route_congestion.rpt
    check_overflow "the slow trunks' new routes, round $round"
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 3600 \
        -output_drc build/bsm/route_drc.rpt -verbose 1 {*}[detailed_route_options]
    return_gates
    extract_corners route
    set slow [slow_trunks]
    puts "clock tree: [llength $nets] slow trunks routed again, [llength [lsort -unique [lmap {trunk load} $slow { set trunk }]]] still slow"
}
if {[llength $slow]} {
    unset_dont_touch [get_cells clock_*]
    unset_dont_touch [get_nets clock_*]
    global_route -start_incremental
    foreach {trunk load} $slow {
        lassign [$trunk getLocation] trunk_x trunk_y
        lassign [[$load getInst] getLocation] load_x load_y
        set name [[$load getInst] getName]
        if {![string match clock_* $name]} { set name clock_[regsub -all {\W+} $name _] }
        set name ${name}_repeater
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
        $repeater setLocation [expr {($trunk_x + $load_x) / 2}] [expr {($trunk_y + $load_y) / 2}]
        $repeater setPlacementStatus PLACED
        set net [$load getNet]
        set repeated [odb::dbNet_create $block ${name}_clock]
        $repeated setSigType CLOCK
        $load disconnect
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $repeated
        $load connect $repeated
    }
    set_dont_touch [get_cells clock_*]
    set_dont_touch [get_nets clock_*]
    stand_in_for_gates [concat {*}[lmap {trunk load} $slow { list [[[$trunk findITerm Y] getNet] getName] [[$load getNet] getName] }]]
    detailed_placement
    global_route -end_incremental -congestion_report_file build/bsm/route_congestion.rpt
    check_overflow "the repeaters"
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 3600 \
        -output_drc build/bsm/route_drc.rpt -verbose 1 {*}[detailed_route_options]
    return_gates
}
puts "clock tree: [expr {[llength $slow] / 2}] repeaters on slow trunk wires"

# CLOCK TREE ON EXTRACTED WIRES
# The tree was balanced on placement estimates, and the routed trunks do not all grow alike: delay cells
# that evened out early branches can leave their sinks the latest, and leaves at the ends of long trunks
# see slower edges. The tree is evened out again on the extracted wires at ss. Each change is judged on
# placement estimates, corrected pin by pin by the difference between extraction and estimate before
# any change.
extract_corners route
global_route -start_incremental
unset_dont_touch [get_cells clock_*]
unset_dont_touch [get_nets clock_*]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

proc is_gate {inst} { string match *dlclkp* [[$inst getMaster] getName] }

proc clock_input {inst} { expr {[is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]} }

proc input_pin {inst} { get_pins [$inst getName]/[[[clock_input $inst] getMTerm] getName] }

proc clock_sinks {inst} {
    set pins {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match clock_* [$load getName]] || [is_gate $load]} {
            lappend pins {*}[clock_sinks $load]
        } elseif {![string match *diode* [[$load getMaster] getName]]} {
            lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc tree_cells {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc arrival {pin} { expr {[get_property $pin arrival_max_rise] + [dict get $::offset [get_full_name $pin]]} }
proc latest {pins} { tcl::mathfunc::max {*}[lmap pin $pins { arrival $pin }] }

# The SRAM port gates at their macros hang on trunks and count as leaves.
set leaves [tree_cells {^clock_[a-z0-9_]+_leaf_[0-9]+$}]
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_* [[$iterm getInst] getName]]} {
            lappend leaves $inst
        }
    }
}
set sinks [concat {*}[lmap leaf $leaves { clock_sinks $leaf }]]
set extracted {}
set extracted_slew {}
foreach leaf $leaves {
    set pin [input_pin $leaf]
    dict set extracted_slew [get_full_name $pin] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
foreach pin $sinks {
    dict set extracted [get_full_name $pin] [get_property $pin arrival_max_rise]
    dict set extracted_slew [get_full_name $pin] [get_property $pin slew_max_rise]
}

estimate_parasitics -placement
set offset {}
foreach pin $sinks {
    set name [get_full_name $pin]
    dict set offset $name [expr {[dict get $extracted $name] - [get_property $pin arrival_max_rise]}]
}
set before [dict values $extracted]
puts [format "clock tree: extracted arrivals %.3f to %.3f ns" [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before]]

# Every change below is made at the root slot, in front of a trunk, and leaves the trunks' wires and
# their loads as they are. The router takes a clock net that it routes again in an incremental session
# onto any layer: leaves grown and delay cells put in front of leaves in release 1.2's way touched most
# trunks, and the survivor RAM's clk1 trunk came back with 1.8 mm of met2 and a 1.3 ns edge.
# Delay cells in the order of their delay in front of a leaf, the slowest first
set delay_masters {clkdlybuf4s50_1 clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1 clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}

proc remove_delay {delay} {
    set input [[$delay findITerm A] getNet]
    set output [output_net $delay]
    set loads [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
}

proc add_delay {cell} {
    set block [ord::get_db_block]
    set prefix [expr {[string match clock_* [$cell getName]] ? [$cell getName] : "clock_[regsub -all {\W+} [$cell getName] _]"}]
    set index 0
    while {[$block findInst ${prefix}_delay_$index] ne "NULL"} { incr index }
    set name ${prefix}_delay_$index
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1] $name]
    lassign [$cell getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    set input [[clock_input $cell] getNet]
    [clock_input $cell] disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm X] connect $net
    [clock_input $cell] connect $net
    return $delay
}

# A delay cell in front of a trunk whose sinks now come after the latest sink of the free branches gets
# a faster master, or goes. A leaf is free when no delay cell stands in front of it or of its trunk: the
# trial tree put delay cells in front of the PIDS trunks on estimates, and their leaves came out 0.1 to
# 0.3 ns the latest once routed.
proc delayed {cell} {
    for {set level 0} {$level < 2} {incr level} {
        set driver {}
        foreach iterm [[[clock_input $cell] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match *_delay_* [$driver getName]]} { return 1 }
        set cell $driver
    }
    return 0
}
proc in_front_of_trunk {delay} {
    foreach iterm [[output_net $delay] getITerms] {
        if {![$iterm isOutputSignal] && ![regexp {_trunk_[0-9]+(_delay_[0-9]+)?$} [[$iterm getInst] getName]]} { return 0 }
    }
    return 1
}
set free_latest 0.0
foreach leaf $leaves {
    if {[delayed $leaf]} continue
    set free_latest [expr {max($free_latest, [latest [clock_sinks $leaf]])}]
}
set faster 0
set removed 0
foreach delay [lsort -decreasing [lmap cell [tree_cells {_delay_[0-9]+$}] { $cell getName }]] {
    set delay [[ord::get_db_block] findInst $delay]
    if {![in_front_of_trunk $delay]} continue
    set pins [clock_sinks $delay]
    if {[latest $pins] <= $free_latest} continue
    set master [string range [[$delay getMaster] getName] 16 end]
    set fits 0
    foreach candidate [lrange $delay_masters [expr {[lsearch $delay_masters $master] + 1}] end] {
        $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$candidate]
        if {[latest $pins] <= $free_latest - 0.02} {
            set fits 1
            incr faster
            break
        }
    }
    if {!$fits} {
        remove_delay $delay
        estimate_parasitics -placement
        incr removed
    }
}

# Trunks whose sinks all come more than 0.2 ns before the latest get a delay cell in front, the slowest
# that keeps them behind the latest and leaves at most 0.45 ns at the trunk's input, in up to three
# rounds.
set target [latest $sinks]
set added 0
for {set round 0} {$round < 3} {incr round} {
    foreach trunk [tree_cells {^clock_[a-z0-9_]+_trunk_[0-9]+$}] {
        set pins [clock_sinks $trunk]
        if {![llength $pins] || [latest $pins] >= $target - 0.2} continue
        set delay [add_delay $trunk]
        set fits 0
        estimate_parasitics -placement
        foreach master $delay_masters {
            $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
            set edge [input_pin $trunk]
            if {[latest $pins] <= $target - 0.02 && max([get_property $edge slew_max_rise], [get_property $edge slew_max_fall]) <= 0.45} {
                set fits 1
                break
            }
        }
        if {$fits} {
            incr added
        } else {
            remove_delay $delay
            estimate_parasitics -placement
        }
    }
}
# A port gate whose macro pins still come more than 0.25 ns before the latest gets a delay cell behind
# it, on its own short net to the macro, the slowest that keeps the pins 0.12 ns behind the latest with
# an edge of at most 0.22 ns at ss. Kept to within 0.02 ns, one such pin came out the latest once routed,
# 0.03 ns past the foreseen arrival.
set behind 0
foreach gate $leaves {
    if {![is_gate $gate]} continue
    set pins [clock_sinks $gate]
    if {[latest $pins] >= $target - 0.25} continue
    set net [output_net $gate]
    set name clock_[regsub -all {\W+} [$gate getName] _]_late
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] $name]
    $delay setLocation {*}[$gate getLocation]
    $delay setPlacementStatus PLACED
    set late [odb::dbNet_create $block ${name}_clock]
    $late setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $late
    }
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $late
    estimate_parasitics -placement
    set fits 0
    foreach master {clkbuf_1 clkbuf_2 clkbuf_4} {
        $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
        set edges [lmap pin $pins { expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])} }]
        if {[latest $pins] <= $target - 0.12 && [tcl::mathfunc::max {*}$edges] <= 0.22} {
            set fits 1
            break
        }
    }
    if {$fits} {
        incr behind
    } else {
        foreach iterm [$late getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $late
        estimate_parasitics -placement
    }
}
puts "clock tree: $behind delay cells behind port gates"

set after [lmap pin $sinks { arrival $pin }]
puts [format "clock tree: %d delay cells faster, %d removed, %d added; foreseen arrivals %.3f to %.3f ns" \
    $faster $removed $added [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]

set_dont_touch [get_cells clock_*]
set_dont_touch [get_nets clock_*]
detailed_placement
global_route -end_incremental -congestion_report_file build/bsm/route_congestion.rpt
check_overflow "the clock tree changes"
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 3600 \
    -output_drc build/bsm/route_drc.rpt -verbose 1 {*}[detailed_route_options]
write_stage route_clock

# REPAIR ON EXTRACTED WIRES
# The detailed routes lose up to 0.3 ns of setup and 0.12 ns of hold against the global ones, and a
# few nets in the crowded places detour and break the slew limit. One round of repair and incremental
# routing takes most of it back. Slew keeps a margin of a quarter, because the rerouted nets can
# detour again. Extraction drops the router's patches, which the second route puts back.
#
# Nets that the router's antenna cure or a detour in the PIDS region slowed can still break the slew
# limit after that round, so up to two more rounds follow while any limit is missed. A last route puts
# back the patches that the extraction dropped.
# The nets still over a limit after a round ran detours of up to 2 mm past the foot of the gap between
# the twiddle and survivor RAMs, for 60 um of pin spread. They are routed again in the next round, under
# the route hook's length bound if the tool has one. The clock tree's nets are left out, because their
# cells are held and rerouting one would need its driver disconnected.
proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    regexp -all {VIOLATED} $text
}
proc violating_nets {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set names {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {[llength $net] && ![string match clock_* [get_full_name $net]]} { lappend names [get_full_name $net] }
    }
    lsort -unique $names
}
extract_corners route_clock
set reroute {}
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    foreach name $reroute {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $net
        }
    }
    repair_limits -slew_margin 25 -cap_margin 10
    repair_timing -setup -setup_margin 0.1 -max_utilization 60
    repair_timing -hold -hold_margin 0.1 -max_utilization 60 -max_buffer_percent 10
    detailed_placement
    global_route -end_incremental -congestion_report_file build/bsm/route_congestion.rpt
    check_overflow "the repair on extracted wires, round $round"
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 3600 \
        -output_drc build/bsm/route_drc.rpt -verbose 1 {*}[detailed_route_options]
    extract_corners route_repair
    set missed [limit_violations]
    puts "route: $missed limit violations after the repair on extracted wires, round $round"
    if {!$missed} break
    set reroute [violating_nets]
    hold_short_nets $reroute
}
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 3600 \
    -output_drc build/bsm/route_drc.rpt -verbose 1 {*}[detailed_route_options]
write_stage route_repair

check_routed route

# FILL
fill_rows

# ROUTED DATABASE
# Written before extraction, which drops the router's patches from the database. The ECO stage
# (flow/eco.tcl) takes it from here and writes the final views.
write_db build/bsm/routed.odb
write_def build/bsm/routed.def

# REPORT
extract_corners routed
report_group_slack routed
