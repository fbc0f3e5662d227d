source flow/setup.tcl
read_stage place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The SRAM port registers and the PIDS decoder are placed, so their regions go, and the tree and the
# repairs after it may put cells there too.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# CLOCK LAYERS
# Every clock net above the leaves is routed on met3 and met4, whose resistance is a sixth of met1's,
# and is estimated there. The range is not kept in the database, so the routing stage must set it too:
# a trunk routed half on met2 took 0.47 ns more to reach its far leaves.
set_routing_layers -signal met1-met4 -clock met3-met4
set_wire_rc -clock -layers {met3 met4}

# CORE CLOCK TREE
# The core tree is built by script, because the stock builder splits in twos and went eight to nine
# levels deep here. Sinks are grouped into leaves, each a clkinv_8 or clkinv_16 at the centre of its
# group. Leaves are grouped into trunks: a clkinv_16 beside the mux that drives its own wire out to
# its leaves, up to 2 mm long. Trunks hang at most five to a clkbuf_16 hub beside the mux. The hubs of the free sinks hang on
# a root clkbuf_16, and those of a gated branch on its clock gate, which the floorplan puts beside the
# mux too. Every sink is thus four cells below the mux, and a gate takes the place of the root. Trunk
# and leaf are inverters because a clkinv_16 drives a long wire in about half the time of a clkbuf_16,
# and the pair keeps the polarity. An SRAM port gate stands at its macro and hangs on a trunk in the
# place of a leaf. Its hub is then a clkinv_16, so that the gate sees the rising edge, and every leaf
# under that hub a clkbuf_8 or clkbuf_16. A non-inverting trunk would take 0.3 ns longer at 0.5 pF.
proc clock_root_net {port} {
    set net [[$::block findBTerm $port] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal]} { set net [$output getNet] }
            }
            if {[string match *mux2* [[$cell getMaster] getName]]} { return $net }
        }
    }
    error "clock tree: no mux behind $port"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "clock tree: [$inst getName] has no output"
}

proc clock_input {inst} {
    expr {[string match *dlclkp* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}
}

proc um {value} { expr {double($value) / $::dbu} }

proc pin_load {master pin} {
    get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance
}

proc point {x y load members} { dict create x $x y $y load $load members $members }

proc total {points key} { tcl::mathop::+ 0 {*}[lmap p $points { dict get $p $key }] }

proc centre {points} {
    list [expr {[total $points x] / double([llength $points])}] [expr {[total $points y] / double([llength $points])}]
}

proc span {points} {
    set xs [lmap p $points { dict get $p x }]
    set ys [lmap p $points { dict get $p y }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
         [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Load of a group in pF: its pins, the wire among them and, for a cell that stands away from the group,
# the wire out to it. The wire terms were fitted to the estimates of a first tree's nets.
proc group_load {points from} {
    lassign [span $points] width height
    set width [um $width]
    set height [um $height]
    set wire [expr {1e-4 * ($width + $height) + 1.1e-4 * sqrt([llength $points] * $width * $height)}]
    if {[llength $from]} {
        lassign [centre $points] x y
        lassign $from from_x from_y
        set wire [expr {$wire + 2e-4 * [um [expr {abs($x - $from_x) + abs($y - $from_y)}]]}]
    }
    expr {[total $points load] + $wire}
}

proc compare_by {key a b} {
    expr {[dict get $a $key] < [dict get $b $key] ? -1 : [dict get $a $key] > [dict get $b $key] ? 1 : 0}
}

# Points are halved across their longer side until a group holds at most max_count points, spans at
# most max_span (width plus height, in um) and loads its cell with at most max_load.
proc split_points {points max_load max_count max_span from} {
    lassign [span $points] width height
    if {[llength $points] == 1 || ([llength $points] <= $max_count && [um [expr {$width + $height}]] <= $max_span &&
                                   [group_load $points $from] <= $max_load)} {
        return [list $points]
    }
    set sorted [lsort -command [list compare_by [expr {$width > $height ? "x" : "y"}]] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_points [lrange $sorted 0 $half-1] $max_load $max_count $max_span $from] \
           [split_points [lrange $sorted $half end] $max_load $max_count $max_span $from]
}

# A cell whose place falls in a macro or its halo goes to the nearest edge of the halo.
proc clear_of_macros {x y} {
    set halo [expr {6.0 * $::dbu}]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
                        [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
        lassign [lindex [lsort -real -stride 2 -index 0 $moves] 1] x y
    }
    list $x $y
}

proc add_cell {name master x y} {
    set master [$::db findMaster sky130_fd_sc_hd__$master]
    set inst [odb::dbInst_create $::block $master $name]
    set core [$::block getCoreArea]
    lassign [clear_of_macros $x $y] x y
    set x [expr {min(max(round($x - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # The net takes its own name, because a netlist reader refuses a cell
    # and a wire of one name.
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [output_of $inst] connect $net
    return $inst
}

proc move_members {points net} {
    foreach member [concat {*}[lmap p $points { dict get $p members }]] {
        $member disconnect
        $member connect $net
    }
}

# One level of the tree: a cell for each group, at the group's centre or, if given, at the head of the
# branch. Cells lists each master with the most it may drive, smallest first, and the last bounds the
# group. The new points stand where their groups are.
proc build_level {points prefix level cells max_count max_span {head {}}} {
    set next {}
    set index 0
    foreach group [split_points $points [lindex $cells end] $max_count $max_span $head] {
        set load [group_load $group $head]
        foreach {master limit} $cells {
            if {$load <= $limit} break
        }
        lassign [centre $group] x y
        set at [expr {[llength $head] ? $head : [list $x $y]}]
        set cell [add_cell ${prefix}_${level}_$index $master {*}$at]
        move_members $group [[output_of $cell] getNet]
        lappend next [point $x $y [pin_load sky130_fd_sc_hd__$master A] [list [$cell findITerm A]]]
        incr index
    }
    puts "clock tree $prefix: $index $level cells"
    return $next
}

# The two flops of a synchronizer form one point, so that they share a leaf. On separate leaves the
# skew between them took hold buffers that ate into the 1.8 ns bound of the pair.
proc branch_sinks {net skip} {
    set points {}
    set pairs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] in $skip} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set load [pin_load [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        set name [[$iterm getInst] getName]
        if {[regexp {u_(sync|reset)_[^.]*\.(first|second)} $name]} {
            set key [string map {.second .first} $name]
            if {[dict exists $pairs $key]} {
                set index [dict get $pairs $key]
                set other [lindex $points $index]
                set x [expr {([dict get $other x] + $x) / 2.0}]
                set y [expr {([dict get $other y] + $y) / 2.0}]
                set load [expr {[dict get $other load] + $load}]
                lset points $index [point $x $y $load [concat [dict get $other members] [list $iterm]]]
                continue
            }
            dict set pairs $key [llength $points]
        }
        lappend points [point $x $y $load [list $iterm]]
    }
    return $points
}

# Leaf loads keep the slew at the sinks near 0.15 ns at ss. A trunk drives at most 0.55 pF: heavier
# trunks meant fewer wires through the gaps, but slower edges at the leaves. At 0.6 pF the routed
# trunks reached the 0.75 ns slew limit at ss, and leaves of 0.12 pF gave the sinks 0.15 ns at tt.
proc build_branch {prefix net skip head} {
    set points [build_level [branch_sinks $net $skip] $prefix leaf {clkinv_8 0.07 clkinv_16 0.10} 48 200]
    set points [build_level $points $prefix trunk {clkinv_16 0.55} 12 1e9 $head]
    build_level $points $prefix hub {clkbuf_16 1e9} 5 1e9 $head
}

set root_net [clock_root_net core_clk]
set gates {}
set port_gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
        lassign [$inst getLocation] mux_x mux_y
        set mux $inst
    }
    if {[string match *dlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach gate $gates {
    lassign [$gate getLocation] x y
    if {abs($x - $mux_x) + abs($y - $mux_y) > 200 * $dbu} { lappend port_gates $gate }
}
set root_gates [lmap gate $gates { expr {$gate in $port_gates ? [continue] : $gate} }]
puts "clock tree: [llength $port_gates] SRAM port gates at their macros, [llength $root_gates] gates in the root slot"

# FREE BRANCH
# The port gates join the leaves, each at its own place, before the trunks are formed.
set points [build_level [branch_sinks $root_net $gates] clock_core leaf {clkinv_8 0.07 clkinv_16 0.10} 48 200]
foreach gate $port_gates {
    lassign [$gate getLocation] x y
    lappend points [point $x $y [pin_load [[$gate getMaster] getName] CLK] [list [$gate findITerm CLK]]]
}
set points [build_level $points clock_core trunk {clkinv_16 0.55} 12 1e9 [list $mux_x $mux_y]]
build_level $points clock_core hub {clkbuf_16 1e9} 5 1e9 [list $mux_x $mux_y]

proc level_cells {level} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp "^clock_\[a-z0-9_\]+_${level}_\[0-9\]+\$" [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc loads_of {inst} {
    set found {}
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend found [$iterm getInst] }
    }
    return $found
}

# POLARITY
# An inverter and a buffer name their outputs differently, so a cell is replaced, not swapped.
proc replace_master {inst master} {
    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set input [[$inst findITerm A] getNet]
    set output [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$input ne "NULL"} { [$inst findITerm A] connect $input }
    [output_of $inst] connect $output
    return $inst
}

set inverted 0
set buffered 0
foreach hub [level_cells hub] {
    if {![string match clock_core_hub_* [$hub getName]]} continue
    set trunks [loads_of $hub]
    set carries 0
    foreach trunk $trunks {
        foreach load [loads_of $trunk] {
            if {$load in $port_gates} { set carries 1 }
        }
    }
    if {!$carries} continue
    replace_master $hub sky130_fd_sc_hd__clkinv_16
    incr inverted
    foreach trunk $trunks {
        foreach leaf [loads_of $trunk] {
            if {$leaf in $port_gates} continue
            replace_master $leaf [string map {clkinv clkbuf} [[$leaf getMaster] getName]]
            incr buffered
        }
    }
}
puts "clock tree: $inverted hubs inverted for the port gates, $buffered leaves under them made buffers"

# The hubs stand at the mux, and an inverting hub loads the root five times as much as a buffer does,
# so the root buffers are sized by the hubs' pins alone. One root for 16 hubs gave 0.78 ns edges at ss.
set hub_points {}
foreach hub [level_cells hub] {
    if {![string match clock_core_hub_* [$hub getName]]} continue
    lassign [$hub getLocation] x y
    lappend hub_points [point $x $y [pin_load [[$hub getMaster] getName] A] [list [$hub findITerm A]]]
}
move_members [build_level $hub_points clock_core root {clkbuf_16 0.2} 1000 1e9 [list $mux_x $mux_y]] $root_net

# GATED BRANCHES
# A branch takes its gate's name, and the survivor RAM's clk1 the name of its pin.
foreach gate $root_gates {
    set name [string map {\\ {}} [$gate getName]]
    if {[regexp {u_([a-z0-9_]+)\.u_clock_gate_port_a\.u_cell_(clk1)$} $name -> memory pin]} {
        set branch ${memory}_$pin
    } else {
        regexp {u_clock_gate_([a-z_]+)} $name -> branch
    }
    set net [[$gate findITerm GCLK] getNet]
    move_members [build_branch clock_$branch $net {} [$gate getLocation]] $net
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A leaf whose sinks see more than 0.18 ns at ss becomes a clkinv_16 or clkbuf_16: one at the end of a long trunk,
# or the one that legalization took 360 um from the survivor RAM's clk1, which lies beyond the rows.
set resized 0
foreach inst [$block getInsts] {
    if {![regexp {^clock_[a-z0-9_]+_leaf_[0-9]+$} [$inst getName]]} continue
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max_rise] > 0.18} {
            $inst swapMaster [$db findMaster [regsub {_8$} [[$inst getMaster] getName] _16]]
            incr resized
            break
        }
    }
}
puts "clock tree: $resized leaves made larger"

# SKEW
# Branches that end near the mux run early. A cell whose sinks run early by more than margin gets a
# delay cell in front of it, beside it: the slowest that keeps its sinks behind the latest and its edge
# sharp, and up to three in a row. No cell of the tree is made smaller for skew, because a weaker driver
# slows the more once the router's wires replace the estimates.
proc subtree_sinks {inst} {
    set pins {}
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match clock_* [$load getName]] || [string match *dlclkp* [[$load getMaster] getName]]} {
            lappend pins {*}[subtree_sinks $load]
        } else {
            lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc latest {pins} { tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }] }

# The slowest delay cells give edges of 0.6 ns and more at ss, which slow the leaves behind them, so a
# delay cell may leave at most 0.45 ns at the input of the cell it feeds, about what a trunk gives.
proc edge_at {cell} {
    set pin [get_pins [$cell getName]/[[[clock_input $cell] getMTerm] getName]]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc delay_early {cells level margin} {
    set target [latest [all_registers -clock [get_clocks core_clk] -clock_pins]]
    set added 0
    foreach cell $cells {
        set pins [subtree_sinks $cell]
        for {set step 0} {$step < 3 && [latest $pins] < $target - $margin} {incr step} {
            set prefix [expr {[string match clock_* [$cell getName]] ? [$cell getName] : "clock_[regsub -all {\W+} [$cell getName] _]"}]
            set index 0
            while {[$::block findInst ${prefix}_delay_$index] ne "NULL"} { incr index }
            lassign [$cell getLocation] x y
            set delay [add_cell ${prefix}_delay_$index clkbuf_1 $x $y]
            set input [[clock_input $cell] getNet]
            [clock_input $cell] disconnect
            [$delay findITerm A] connect $input
            [clock_input $cell] connect [[$delay findITerm X] getNet]
            estimate_parasitics -placement
            set fits 0
            foreach master {clkdlybuf4s50_1 clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1 clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16} {
                $delay swapMaster [$::db findMaster sky130_fd_sc_hd__$master]
                if {[latest $pins] <= $target - 0.02 && [edge_at $cell] <= 0.45} {
                    set fits 1
                    break
                }
            }
            if {!$fits} {
                [clock_input $cell] disconnect
                set net [[$delay findITerm X] getNet]
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $net
                [clock_input $cell] connect $input
                estimate_parasitics -placement
                break
            }
            incr added
        }
    }
    puts "clock tree: $added delay cells at the $level level"
}

# A delay cell loads its parent less than the cell it feeds, which speeds up its siblings, so the
# leaves take a second round.
delay_early [level_cells trunk] trunk 0.2
delay_early [level_cells leaf] leaf 0.2
delay_early [level_cells leaf] leaf 0.2
detailed_placement
estimate_parasitics -placement

# TUNER AND AUDIO TREES
# Small domains beside their pins take the stock builder.
clock_tree_synthesis -clk_nets [list [[clock_root_net tuner_clk] getName] [[clock_root_net audio_clk] getName]] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_size 20 -sink_clustering_max_diameter 60
detailed_placement

# Later repair must neither resize nor rebuild the core tree, which was balanced by hand.
set_dont_touch [get_cells clock_*]
set_dont_touch [get_nets clock_*]

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc constraints/bsm_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPORT
report_group_slack cts_trial
report_checks -path_delay max -group_path_count 5 > build/bsm/cts_trial_paths.rpt
write_stage cts_trial
