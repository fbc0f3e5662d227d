# laypnr keeps the clock wires above the leaves on met3 and met4 and routes them ahead of the signals.
proc hold_clock_wires {} {
    set names [clock_wires]
    if {![llength $names]} return
    set_net_routing -layers met3-met4 {*}$names
    puts "route hook: [llength $names] clock wires held to met3-met4"
}

proc detailed_route_options {} {
    set names [clock_wires]
    if {![llength $names]} { return {} }
    return [list -first_nets $names]
}

# Nets still over a limit after a repair round are bound to about twice their pin spread, so the router
# takes them first and keeps them short.
proc hold_short_nets {names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set_net_routing -max_length [expr {2.0 * $spread + 100.0}] $name
    }
    puts "route hook: [llength $names] nets bound to twice their spread"
}
