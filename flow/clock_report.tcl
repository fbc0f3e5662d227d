proc clock_sinks {clock} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match sky130_sram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    list $flops $macros
}

proc latency_range {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    list [lindex $arrivals 0] $mean [lindex $arrivals end]
}

# INSERTION DELAY AND SKEW
# Late arrivals, derate included, at the corner of the session
set lines [list [format "%-10s %-7s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]]
foreach clock {core_clk tuner_clk audio_clk} {
    lassign [clock_sinks $clock] flops macros
    foreach {kind pins} [list flops $flops macros $macros all [concat $flops $macros]] {
        if {![llength $pins]} continue
        lassign [latency_range $pins] low mean high
        lappend lines [format "%-10s %-7s %6d %8.3f %8.3f %8.3f %8.3f" \
            $clock $kind [llength $pins] $low $mean $high [expr {$high - $low}]]
    }
}

# SYNCHRONIZER PAIRS
lappend lines "" [format "%-64s %8s %8s" synchronizer distance slack]
foreach second [get_cells {*u_sync_*.second* *u_reset_*.second_n*}] {
    set name [get_full_name $second]
    set first_name [string map {.second_n .first_n .second .first} $name]
    set first [get_cells $first_name]
    set a [[ord::get_db_block] findInst $name]
    set b [[ord::get_db_block] findInst [get_full_name $first]]
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set distance [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set slack [get_property [get_pins -of_objects $second -filter "name == D"] slack_max]
    lappend lines [format "%-64s %8.1f %8.3f" $name $distance $slack]
}

set report [open $clock_report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
