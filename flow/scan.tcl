source flow/setup.tcl

set db [ord::get_db]

# Scan twin of every plain flop that synthesis may give
set twins {
    dfxtp sdfxtp  dfxbp sdfxbp  dfrtp sdfrtp  dfrbp sdfrbp  dfrtn sdfrtn
    dfstp sdfstp  dfsbp sdfsbp  dfbbp sdfbbp  dfbbn sdfbbn
}
set chain_count 16

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return [$bterm getNet]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The root of a flop's clock is the test clock mux or port behind buffers, inverters and clock gates. A
# flop that samples on the falling edge of its root, by its own kind or behind an odd number of
# inverters, shifts last in its chain.
proc clock_root {inst} {
    set net [pin_net $inst CLK]
    set falling [regexp {n_[0-9]+$} [[$inst getMaster] getName]]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [list [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}] $falling]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set net [pin_net $cell CLK]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            if {[string match *inv* $master]} { set falling [expr {!$falling}] }
            set net [pin_net $cell A]
        } else {
            return [list [$cell getName] $falling]
        }
    }
}

proc scan_flops {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc swap_flops {} {
    set scan_en [port_net scan_en]
    set count 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} $master -> kind drive]} continue
        if {![dict exists $::twins $kind]} { error "scan: no scan twin for $master" }
        set twin [$::db findMaster sky130_fd_sc_hd__[dict get $::twins $kind]_$drive]
        if {$twin eq "NULL"} { set twin [$::db findMaster sky130_fd_sc_hd__[dict get $::twins $kind]_1] }

        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $::block $twin $name]
        foreach {pin net} $pins { connect $inst $pin $net }
        connect $inst SCE $scan_en
        incr count
    }
    global_connect
    puts "scan: $count flops swapped"
}

# A synchronizer's flops stay together in a chain, first stage first, so that no chain ends on a first
# stage and a first stage feeds its second stage alone.
proc shift_units {flops} {
    set next {}
    set has_previous {}
    foreach inst $flops {
        set name [$inst getName]
        if {![regexp {^(.*u_(?:sync|reset)_[^./]*)[./]} $name -> sync]} continue
        set driver [net_driver [pin_net $inst D]]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[string first $sync [$source getName]] == 0 && [string match sky130_fd_sc_hd__sdf* [[$source getMaster] getName]]} {
            dict set next [$source getName] $inst
            dict set has_previous $name 1
        }
    }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $has_previous $name]} continue
        set unit [list $inst]
        while {[dict exists $next $name]} {
            set inst [dict get $next $name]
            set name [$inst getName]
            lappend unit $inst
        }
        lappend units $unit
    }
    return $units
}

proc unit_location {unit} {
    set x 0
    set y 0
    foreach inst $unit {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}]
}

# Chains of a domain take strips of the die from west to east, and each strip is walked row by row in a
# serpentine, so that neighbours in a chain are neighbours on the die.
proc order_units {units strips} {
    set located {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        lappend located [list $x $y $unit]
    }
    set located [lsort -integer -index 0 $located]
    set per_strip [expr {int(ceil(double([llength $located]) / $strips))}]
    set band [expr {round(40.0 * $::dbu)}]
    set chains {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $located [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        set rows {}
        foreach member $members {
            lassign $member x y unit
            dict lappend rows [expr {$y / $band}] $member
        }
        set chain {}
        set forward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set members [lsort -integer -index 0 [dict get $rows $row]]
            if {!$forward} { set members [lreverse $members] }
            foreach member $members { lappend chain {*}[lindex $member 2] }
            set forward [expr {!$forward}]
        }
        lappend chains $chain
    }
    return $chains
}

# The RTL gates each scan output with scan_mode, and the chain's last flop takes the place of scan_in at
# that gate.
proc chain_end_pin {index} {
    set in_net [port_net "scan_in\[$index\]"]
    set net [port_net "scan_out\[$index\]"]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { error "scan: scan_out\[$index\] has no driver" }
        set cell [$driver getInst]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq $in_net} { return $iterm }
        }
        if {![regexp {__(clk)?buf} [[$cell getMaster] getName]]} {
            error "scan: scan_out\[$index\] is not gated from scan_in\[$index\]"
        }
        set net [pin_net $cell A]
    }
}

proc stitch_chains {} {
    set domains {}
    foreach inst [scan_flops] {
        lassign [clock_root $inst] root falling
        dict lappend domains $root $inst
    }
    set total 0
    dict for {root flops} $domains { incr total [llength $flops] }

    # Chains are shared out in proportion to each domain's flops, at least one each.
    set shares {}
    dict for {root flops} $domains {
        dict set shares $root [expr {max(1, round($::chain_count * double([llength $flops]) / $total))}]
    }
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
    set spare [expr {$::chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]
    dict incr shares $largest $spare

    set index 0
    set report {}
    set order {}
    dict for {root flops} $domains {
        set rising {}
        set falling {}
        foreach unit [shift_units $flops] {
            if {[lindex [clock_root [lindex $unit 0]] 1]} { lappend falling $unit } else { lappend rising $unit }
        }
        set chains [order_units $rising [dict get $shares $root]]
        lset chains end [concat [lindex $chains end] {*}$falling]
        foreach chain $chains {
            set net [port_net "scan_in\[$index\]"]
            foreach inst $chain {
                connect $inst SCD $net
                set net [pin_net $inst Q]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $::block "scan_chain_${index}_[$inst getId]"]
                    connect $inst Q $net
                }
            }
            set end [chain_end_pin $index]
            $end disconnect
            $end connect $net
            lappend report [format "chain %2d  %-28s %5d flops" $index $root [llength $chain]]
            foreach inst $chain { lappend order "$index\t$root\t[$inst getName]" }
            incr index
        }
    }
    puts [join $report \n]
    set file [open build/bsm/scan_chains.txt w]
    puts $file [join $order \n]
    close $file
}

if {$::env(SCAN_STEP) eq "swap"} {
    read_stage pdn 0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    swap_flops
    write_stage scan
} else {
    read_stage scan 0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    global_placement -skip_io -density 0.6
    stitch_chains
    write_stage stitch
}
