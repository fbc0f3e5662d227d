# Procedures of the metal-only ECOs. The caller sets ::eco (its name in messages), ::block and ::dbu.

proc plain {name} { string map {\\ {}} $name }

# A register by the name of its RTL variable
proc register {stem} {
    foreach inst [$::block getInsts] {
        if {[string first "$stem\$" [plain [$inst getName]]] == 0} { return $inst }
    }
    error "$::eco: no register $stem"
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$::eco: [$inst getName]/$pin is on no net" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# The scan chain successor of a register, through the SCD pin on its output
proc successor_of {inst} {
    foreach iterm [[net_of $inst Q] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    }
    error "$::eco: [$inst getName] has no chain successor"
}

# The cell that drives a net through any buffers and inverters, with the number of inversions
proc root_of {net} {
    set inversions 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} { return [list [$net getName] $inversions] }
        set master [[$driver getMaster] getName]
        if {[regexp {__(clk)?inv_} $master]} {
            incr inversions
        } elseif {![regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_} $master]} {
            return [list [$driver getName] $inversions]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# A new flop takes the clock and scan enable nets of one register and the reset of another, and joins
# the chain behind a third.
proc join_behind {flop name clock_from reset_from chain_from} {
    move_pin [$flop findITerm CLK] [net_of $clock_from CLK]
    move_pin [$flop findITerm RESET_B] [net_of $reset_from RESET_B]
    move_pin [$flop findITerm SCE] [net_of $clock_from SCE]
    set successor [successor_of $chain_from]
    move_pin [$flop findITerm SCD] [net_of $chain_from Q]
    set output [new_net $name]
    [$flop findITerm Q] connect $output
    move_pin $successor $output
    puts "$::eco: [$flop getName] joins the chain between [$chain_from getName] and [[$successor getInst] getName]"
    return $output
}

# CHANGED NETS
# A net that gains or loses a pin has its wires taken off and is routed again.
set changed {}
proc touch {net} {
    if {[lsearch -exact $::changed [$net getName]] >= 0} return
    lappend ::changed [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::held_back $net
    }
    touch $net
    $iterm connect $net
}
set held_back {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::changed $name
    return $net
}

# A net that has kept only its driver goes, and its wires with it.
proc drop_if_bare {net} {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
    lappend ::dropped [$net getName]
    set ::changed [lsearch -all -inline -not -exact $::changed [$net getName]]
    odb::dbNet_destroy $net
}
set dropped {}

# SPARES
# A spare is free while every input is on its island's tie net and its outputs are open.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind] || $kind eq "tie"} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set open 0 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${island}_tie_low")} { set open 0 }
    }
    if {$open} { dict lappend free $kind $inst }
}
set used {}

# The free spare of a kind nearest a point
proc take {kind x y} {
    set best ""
    foreach inst [dict get $::free $kind] {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "$::eco: no free spare $kind" }
    set inst [lindex $best 1]
    $inst setDoNotTouch 0
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
    lappend ::used [$inst getName]
    puts [format "$::eco: %s %s, %.0f um from its anchor" $kind [$inst getName] [expr {[lindex $best 0] / double($::dbu)}]]
    return $inst
}

# The input that a tie cell's output drives
proc tie_load {tie output} {
    set net [[$tie findITerm $output] getNet]
    if {$net eq "NULL"} { error "$::eco: [$tie getName]/$output drives nothing" }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "$::eco: [$tie getName]/$output has no load"
}

# A revision bit's input moves from one output of its tie cell to the other.
proc move_revision_bit {bit from to} {
    set tie [$::block findInst "u_config.g_revision\[$bit\].u_tie.u_cell"]
    set pin [tie_load $tie $from]
    set old [$pin getNet]
    set net [[$tie findITerm $to] getNet]
    if {$net eq "NULL"} {
        set net [new_net ${::eco}_revision_$bit]
        [$tie findITerm $to] connect $net
    }
    move_pin $pin $net
    drop_if_bare $old
}

# OUTPUTS
# The tie nets of the islands that gave cells are routed again, and what release 1.4 left dont_touch
# stays so. The patched database, the changed nets and the spares used go to OUT.
proc finish_eco {out} {
    foreach name $::used {
        regexp {^spare_(\d+)_} $name -> island
        set net [$::block findNet spare_${island}_tie_low]
        if {$net ne "NULL"} { touch $net }
    }

    foreach name $::used {
        set inst [$::block findInst $name]
        if {![string match *_sdf* $name]} { $inst setDoNotTouch 1 }
    }
    foreach net [$::block getNets] {
        if {[string match spare_*_tie_low [$net getName]]} { $net setDoNotTouch 1 }
    }
    foreach net $::held_back { $net setDoNotTouch 1 }


    write_db $out/patched.odb
    write_def $out/patched.def
    set file [open $out/changed_nets.txt w]
    puts $file [join [lsort -unique $::changed] \n]
    close $file
    set file [open $out/used_spares.txt w]
    puts $file [join $::used \n]
    close $file
    puts "$::eco: [llength $::used] spares used, [llength [lsort -unique $::changed]] nets changed, [llength $::dropped] nets dropped ([join $::dropped {, }])"
}
