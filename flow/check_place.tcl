source flow/setup.tcl
read_stage place 0
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every query of the constraints must find something. Queries made with -quiet come from inside other
# commands, which expect to find nothing at times.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command _$command
    proc $command {args} [format {
        set found [_%1$s {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::empty_queries "%1$s $args" }
        return $found
    } $command]
}

# Every endpoint is timed in some mode, by a clock or by a bound on its crossing. The modes are checked
# one a session, func first, and the shift run compares the two lists.
set mode $::env(CHECK_MODE)
read_sdc constraints/bsm_$mode.sdc
foreach query $empty_queries { lappend failures "$mode: constraint matches nothing: $query" }
estimate_parasitics -placement
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set untimed {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match *unconstrained* $name]} continue
    with_output_to_variable path { catch {report_checks -to [_get_pins $name] -format end} }
    if {![regexp {(MET|VIOLATED)} $path]} { lappend untimed $name }
}
set file [open build/bsm/untimed_$mode.txt w]
puts $file [join $untimed \n]
close $file
if {$mode eq "shift"} {
    set file [open build/bsm/untimed_func.txt]
    set untimed_func [split [read -nonewline $file] \n]
    close $file
    foreach name $untimed {
        if {$name in $untimed_func} { lappend failures "endpoint timed in no mode: $name" }
    }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro not fixed: $name" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro outside the core: $name"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend failures "macro off the manufacturing grid: $name" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros overlap: $name and [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 10} { lappend failures "[llength $macros] macros placed, 10 expected" }

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin not connected: [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "grid of $net: $message" }
}

# VERDICT
foreach failure [lrange $failures 0 50] { puts "FAIL $failure" }
puts "check_place: [llength $failures] failures"
if {[llength $failures]} { exit 1 }
