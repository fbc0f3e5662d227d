source flow/setup.tcl
read_stage place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CORE CLOCK TREE
# The core tree is built by hand in few levels of large buffers, because the stock builder splits in
# twos and took nine levels (4.1 ns at ss) to reach 8,000 sinks. Sinks are split in halves across their
# longer side until each group is small enough, and each group gets a buffer at its centre: leaves of at
# most 32 sinks and branches of 8 leaves. Roots beside the clock mux drive 4 branches each, and one hub
# buffer after the mux drives the roots.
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

proc point {x y members} { dict create x $x y $y members $members }

proc split_points {points size} {
    if {[llength $points] <= $size} { return [list $points] }
    set xs [lmap p $points { dict get $p x }]
    set ys [lmap p $points { dict get $p y }]
    set key [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "x" : "y"}]
    set sorted [lsort -real -command [list compare_by $key] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_points [lrange $sorted 0 $half-1] $size] [split_points [lrange $sorted $half end] $size]
}

proc compare_by {key a b} {
    expr {[dict get $a $key] < [dict get $b $key] ? -1 : [dict get $a $key] > [dict get $b $key] ? 1 : 0}
}

proc add_buffer {name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc build_tree {prefix root_net levels {skip {}} {joins {}}} {
    set points {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] root_x root_y
            continue
        }
        if {[$iterm getInst] in $skip} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend points [point $x $y [list $iterm]]
    }
    set count 0
    foreach {level size} $levels {
        if {[dict exists $joins $level]} {
            foreach iterm [dict get $joins $level] {
                lassign [[$iterm getInst] getLocation] x y
                lappend points [point $x $y [list $iterm]]
            }
        }
        set groups [split_points $points $size]
        set next {}
        set index 0
        foreach group $groups {
            if {$level eq "root"} {
                set x $root_x
                set y $root_y
            } else {
                set x [expr {[tcl::mathop::+ {*}[lmap p $group { dict get $p x }]] / double([llength $group])}]
                set y [expr {[tcl::mathop::+ {*}[lmap p $group { dict get $p y }]] / double([llength $group])}]
            }
            set buffer [add_buffer ${prefix}_${level}_$index $x $y]
            set net [[$buffer findITerm X] getNet]
            foreach p $group {
                foreach member [dict get $p members] { $member disconnect; $member connect $net }
            }
            lappend next [point $x $y [list [$buffer findITerm A]]]
            incr index
            incr count
        }
        set points $next
    }
    foreach p $points {
        foreach member [dict get $p members] { $member connect $root_net }
    }
    puts "clock tree $prefix: $count buffers"
}

# The clock gates stand beside the mux and take the clock from the hub. Root buffers beside each gate
# drive the leaves of its own part of the tree, so that gated and free sinks are four cells from the
# mux: hub, gate, root and leaf against hub, root, branch and leaf.
set root_net [clock_root_net core_clk]
set gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
    if {[$iterm isOutputSignal]} { lassign [$inst getLocation] mux_x mux_y }
}
build_tree clock_core $root_net {leaf 32 branch 8 root 4} $gates
set index 0
foreach gate $gates {
    $gate setLocation $mux_x $mux_y
    $gate setPlacementStatus PLACED
    build_tree clock_core_gate$index [[$gate findITerm GCLK] getNet] {leaf 32 root 4}
    incr index
}

# The mux is slow on its own, so it drives the hub alone.
set hub [add_buffer clock_core_hub $mux_x $mux_y]
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect [[$hub findITerm X] getNet]
}
[$hub findITerm A] connect $root_net
global_connect

# SKEW
# Leaves and branches that run early get smaller buffers, whose weaker drive slows them, as long as their
# sinks stay behind the latest and keep a slew of 0.3 ns at ss (about 150 ps at tt).
proc subtree_sinks {buffer} {
    set pins {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clock_core_* [$inst getName]]} {
            lappend pins {*}[subtree_sinks $inst]
        } else {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc latest {pins} { tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }] }
proc slowest {pins} { tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }] }

proc balance {level sizes} {
    set target [latest [all_registers -clock [get_clocks core_clk] -clock_pins]]
    set resized 0
    foreach buffer [$::block getInsts] {
        if {![string match clock_core*_${level}_* [$buffer getName]]} continue
        set pins [subtree_sinks $buffer]
        foreach size $sizes {
            set before [$buffer getMaster]
            $buffer swapMaster [$::db findMaster sky130_fd_sc_hd__clkbuf_$size]
            if {[latest $pins] > $target - 0.05 || [slowest $pins] > 0.3} {
                $buffer swapMaster $before
                break
            }
            incr resized
        }
    }
    puts "clock tree: $resized $level buffers made smaller"
}

# A leaf still early by more than 0.2 ns gets clock delay cells in front of it, the slowest first that
# keeps it behind the latest, up to three.
proc delay_early {level margin} {
    set target [latest [all_registers -clock [get_clocks core_clk] -clock_pins]]
    set added 0
    foreach buffer [$::block getInsts] {
        if {![string match clock_core*_${level}_* [$buffer getName]]} continue
        set pins [subtree_sinks $buffer]
        for {set step 0} {$step < 3 && [latest $pins] < $target - $margin} {incr step} {
            lassign [$buffer getLocation] x y
            set delay [add_buffer [string map {_leaf_ _delay_} [$buffer getName]]_$step $x $y]
            set input [[$buffer findITerm A] getNet]
            [$buffer findITerm A] disconnect
            [$delay findITerm A] connect $input
            [$buffer findITerm A] connect [[$delay findITerm X] getNet]
            set fits 0
            foreach cell {clkdlybuf4s50_1 clkdlybuf4s25_1 clkdlybuf4s15_1 clkbuf_1} {
                $delay swapMaster [$::db findMaster sky130_fd_sc_hd__$cell]
                estimate_parasitics -placement
                if {[latest $pins] <= $target - 0.05} {
                    set fits 1
                    break
                }
            }
            if {!$fits} {
                [$buffer findITerm A] disconnect
                set net [[$delay findITerm X] getNet]
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $net
                [$buffer findITerm A] connect $input
                break
            }
            incr added
        }
    }
    puts "clock tree: $added delay cells before early ${level}s"
}

read_sdc constraints/bsm_func.sdc
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
balance branch {8 4}
delay_early leaf 0.2
detailed_placement
estimate_parasitics -placement
balance leaf {8 4 2}

# TUNER AND AUDIO TREES
# Small domains beside their pins take the stock builder.
set_wire_rc -clock -layer met4
clock_tree_synthesis -clk_nets [list [[clock_root_net tuner_clk] getName] [[clock_root_net audio_clk] getName]] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_size 20 -sink_clustering_max_diameter 60
detailed_placement
estimate_parasitics -placement
repair_clock_tree -max_skew 0.3 -no_timing -rounds 4
detailed_placement

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc constraints/bsm_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPORT
set clock_report_file build/bsm/cts_trial_clocks.txt
source flow/clock_report.tcl
report_group_slack cts_trial
report_checks -path_delay max -group_path_count 5 > build/bsm/cts_trial_paths.rpt
write_stage cts_trial
