# ECO ON THE ROUTED DATABASE
# The route stage balances the tree and holds its slews on the router's own extraction, which put about
# a tenth less capacitance on the long clock trunks than the sign-off timing and no resistance in the
# vias. There, the far trunk ends of the PIDS soft buffer and decoder branches saw 0.76 to 0.78 ns at
# ss against the 0.75 ns limit, and 37 flops of one soft buffer leaf 154 ps at tt against 150 ps.
# This stage extracts the routed database as sign-off does (flow/extract.tcl), mends each trunk whose
# far end is slow, routes the changed nets alone and writes the final views.
source flow/setup.tcl
source flow/modes.tcl
source flow/finish.tcl
read_stage routed 0
global_connect
read_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

# A trunk is slow when a cell that it drives sees more than this at ss, 0.01 ns inside the limit: the
# extraction is sign-off's own, and the sign-off timing read 0.783 ns where this session read 0.785.
# Each repeater below loads its hub with a trunk's input in place of a delay cell's, which made every
# other trunk of the soft buffer branch 0.07 to 0.14 ns later when two trunks at 0.738 and 0.785 ns
# were repeated. A sibling takes a leaf only while it gives at most the second bound.
set slow_edge 0.74
set spare_edge 0.66
# A leaf goes to a sibling only if one of the sibling's leaves stands within this many microns. One
# handed 141 um away took its new trunk from 0.65 to 0.75 ns.
set reach 100.0

proc extract_signoff {stage} {
    set def build/bsm/${stage}_extract.def
    write_def $def
    set jobs {}
    foreach {corner rc} {ss max tt nom ff min} {
        file delete -force build/bsm/${stage}_$corner.spef
        lappend jobs "env EXTRACT_DEF=$def EXTRACT_RC=$rc EXTRACT_SPEF=build/bsm/${stage}_$corner.spef\
            openroad -threads 1 -no_splash -exit flow/extract.tcl > build/bsm/${stage}_extract_$corner.log 2>&1 &"
    }
    exec sh -c "[join $jobs \n]\nwait"
    foreach corner {ss tt ff} {
        if {![file exists build/bsm/${stage}_$corner.spef]} {
            error "eco: no $corner parasitics for $stage, see build/bsm/${stage}_extract_$corner.log"
        }
    }
    file delete $def
    foreach {scene corner} {ss ss ff ff shift_ss ss shift_ff ff} {
        read_spef -corner $scene build/bsm/${stage}_$corner.spef
    }
    report_corner_slack $stage
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc clock_input {inst} {
    expr {[string match *dlclkp* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}
}

# The clock cells and port gates that a trunk drives, without the antenna diodes
proc loads_of {trunk} {
    set found {}
    foreach iterm [[output_net $trunk] getITerms] {
        if {[$iterm isOutputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
        lappend found [$iterm getInst]
    }
    return $found
}

proc edge_at {inst} {
    set pin [get_pins [$inst getName]/[[[clock_input $inst] getMTerm] getName]]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc trunk_edge {trunk} { tcl::mathfunc::max {*}[lmap load [loads_of $trunk] { edge_at $load }] }

proc trunks {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_[a-z0-9_]+_trunk_[0-9]+$} [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# The delay cells in front of a trunk, nearest first
proc delays_of {trunk} {
    set found {}
    set cell $trunk
    while {1} {
        set driver [driver_of [[clock_input $cell] getNet]]
        if {$driver eq "" || ![string match [$trunk getName]_delay_* [$driver getName]]} break
        lappend found $driver
        set cell $driver
    }
    return $found
}

# Trunks whose hubs hang on the same net, and so see the same edge and polarity
proc branch_of {trunk} {
    set hub [driver_of [[clock_input $trunk] getNet]]
    foreach delay [delays_of $trunk] { set hub [driver_of [[clock_input $delay] getNet]] }
    [[clock_input $hub] getNet] getName
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}

proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

# Nets whose wires the ECO takes off go first in the detailed route, on met3 and met4.
set eco_nets {}
proc clock_wires {} { lsort -unique $::eco_nets }
proc hold_clock_wires {} {}
proc hold_short_nets {names} {}
proc detailed_route_options {} { return {} }
if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
}
proc reroute {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend ::eco_nets [$net getName]
}

extract_signoff eco_before
set slow {}
set edges {}
foreach trunk [trunks] {
    set edge [trunk_edge $trunk]
    dict set edges [$trunk getName] $edge
    if {$edge > $slow_edge} {
        lappend slow $trunk
        puts [format "eco: %s slow, %.3f ns at its far end" [$trunk getName] $edge]
    }
}

# A slow trunk with delay cells in front of it loses them, and a clkbuf_16 halfway along its wire
# takes their place: the repeater costs about what the delay cells gave, and its second half drives
# the leaves with a sharp edge. The soft buffer trunk of 0.78 ns so came to 0.6 ns, its sinks 0.04 ns
# earlier. A slow trunk without delay cells hands half of its leaves, each to the sibling trunk with
# the nearest leaf that is neither slow itself nor held back by a delay cell (a soft buffer leaf handed
# to such a trunk became the latest sink, at 3.015 ns), one leaf to a sibling, and keeps its wires: the router
# takes off the wires of a net that loses a pin and routes it again along its global route. A repeater
# there costs 0.3 to 0.4 ns, which the decoder branch, 0.15 ns under the latest sink, does not have.
# Each trunk wire that the ECO routed again from scratch came out longer and slower than the first.
global_route -start_incremental
unset_dont_touch [get_cells clock_*]
unset_dont_touch [get_nets clock_*]
set repeated_trunks {}
set moves {}
set taken {}
foreach trunk $slow {
    set delays [delays_of $trunk]
    if {![llength $delays]} continue
    set above [[clock_input [lindex $delays end]] getNet]
    [clock_input $trunk] disconnect
    foreach delay $delays {
        set net [output_net $delay]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
    }
    [clock_input $trunk] connect $above
    reroute $above
    set net [output_net $trunk]
    set loads [loads_of $trunk]
    lassign [$trunk getLocation] tx ty
    lassign [centre_of $loads] cx cy
    set name [$trunk getName]_repeater
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    $repeater setLocation [expr {($tx + $cx) / 2}] [expr {($ty + $cy) / 2}]
    $repeater setPlacementStatus PLACED
    set repeated_net [odb::dbNet_create $block ${name}_clock]
    $repeated_net setSigType CLOCK
    reroute $net
    foreach load $loads {
        [clock_input $load] disconnect
        [clock_input $load] connect $repeated_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $repeated_net
    lappend eco_nets [$repeated_net getName]
    lappend repeated_trunks [$trunk getName]
    puts "eco: [$trunk getName] loses [llength $delays] delay cells, a repeater drives its [llength $loads] loads"
}

set offers {}
set handed {}
set counts {}
foreach trunk $slow {
    if {[$trunk getName] in $repeated_trunks} continue
    dict set counts [$trunk getName] [llength [loads_of $trunk]]
    dict set handed [$trunk getName] 0
    set siblings {}
    foreach other [trunks] {
        if {$other eq $trunk || $other in $slow || [branch_of $other] ne [branch_of $trunk]} continue
        if {[dict get $edges [$other getName]] > $spare_edge || [llength [delays_of $other]]} continue
        lappend siblings $other
    }
    foreach leaf [loads_of $trunk] {
        foreach other $siblings {
            set near [tcl::mathfunc::min {*}[lmap load [loads_of $other] { distance $leaf $load }]]
            if {$near > $reach} continue
            lappend offers [list $near $trunk $leaf $other]
        }
    }
}
foreach offer [lsort -real -index 0 $offers] {
    lassign $offer near trunk leaf other
    set name [$trunk getName]
    if {[dict exists $taken [$other getName]] || [dict exists $moves [$leaf getName]]} continue
    if {[dict get $handed $name] >= [dict get $counts $name] / 2} continue
    dict incr handed $name
    dict set moves [$leaf getName] [list [$other getName] $name $near]
    dict set taken [$other getName] 1
}
dict for {leaf_name move} $moves {
    lassign $move other_name from near
    set leaf [$block findInst $leaf_name]
    [clock_input $leaf] disconnect
    [clock_input $leaf] connect [output_net [$block findInst $other_name]]
    lappend eco_nets [[output_net [$block findInst $other_name]] getName] [[output_net [$block findInst $from]] getName]
    puts [format "eco: %s moves from %s to %s, %.0f um from its nearest leaf" $leaf_name $from $other_name $near]
}
puts "eco: [llength $slow] slow trunks, [llength $repeated_trunks] repeated, [dict size $moves] leaves handed to siblings"

# LATE TRUNKS
# A trunk whose cells drive the latest sinks at ss gets a plain buffer of the same drive in the place of
# the clock buffer of its delay cell nearest the trunk, which is about 0.05 ns faster. Release 1.4's
# route stage left the twiddle RAM's clk1 at 2.947 ns behind two delay cells, and a buf_8 there gave
# 2.898 ns. Only trunks within this many ns of the latest are changed.
set late_band 0.03
set sink_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    dict set sink_pins [sta::sta_to_db_pin $pin] $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} { dict set sink_pins [$inst findITerm $name] [get_pins [$inst getName]/$name] }
}
proc latest_under {trunk} {
    set latest 0.0
    foreach load [loads_of $trunk] {
        foreach iterm [[output_net $load] getITerms] {
            if {![dict exists $::sink_pins $iterm]} continue
            set latest [expr {max($latest, [get_property [dict get $::sink_pins $iterm] arrival_max_rise])}]
        }
    }
    return $latest
}
set arrivals {}
foreach trunk [trunks] {
    if {[$trunk getName] in $repeated_trunks} continue
    dict set arrivals [$trunk getName] [latest_under $trunk]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set swapped 0
dict for {name arrival} $arrivals {
    if {$arrival < $latest - $late_band} continue
    set delay [lindex [delays_of [$block findInst $name]] 0]
    if {$delay eq "" || ![regexp {__clkbuf_(\d+)$} [[$delay getMaster] getName] -> drive]} continue
    $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$drive]
    reroute [[clock_input $delay] getNet]
    reroute [output_net $delay]
    incr swapped
    puts [format "eco: %s at %.3f ns, its delay cell %s made a buf_%s" $name $arrival [$delay getName] $drive]
}
puts [format "eco: latest sink at %.3f ns, %d delay cells made plain buffers" $latest $swapped]

hold_clock_wires
set_dont_touch [get_cells clock_*]
set_dont_touch [get_nets clock_*]
detailed_placement
global_route -end_incremental -congestion_report_file build/bsm/eco_congestion.rpt
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 3600 \
    -output_drc build/bsm/eco_drc.rpt -verbose 1 {*}[detailed_route_options]

# HOLD
# Sinks that the ECO made earlier or later break hold between neighbours on different leaves: a soft
# buffer stage to the next missed by 0.02 ns at ff. One round of hold repair on sign-off's parasitics
# and an incremental route mend them.
extract_signoff eco_after
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -max_utilization 60 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file build/bsm/eco_congestion.rpt
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 3600 \
    -output_drc build/bsm/eco_drc.rpt -verbose 1 {*}[detailed_route_options]

check_routed eco

# FILL
fill_rows

# FINAL VIEWS
write_db build/bsm/final.odb
write_def build/bsm/final.def
write_verilog build/bsm/final.v
write_abstract_lef -bloat_occupied_layers build/bsm/bsm_top.lef

# REPORT
# The final parasitics are sign-off's own kind, and the clock report and the reset check read them.
extract_signoff final
report_group_slack final
set left {}
foreach trunk [trunks] {
    set edge [trunk_edge $trunk]
    if {$edge > $slow_edge} { lappend left [format "%s %.3f" [$trunk getName] $edge] }
}
puts "eco: [llength $left] trunks still slow after the ECO[expr {[llength $left] ? ": [join $left {, }]" : ""}]"
report_checks -path_delay max -group_path_count 5 > build/bsm/final_paths.rpt
report_checks -path_delay min -group_path_count 5 > build/bsm/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/bsm/final_limits.rpt
