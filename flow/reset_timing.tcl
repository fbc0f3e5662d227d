set check_name reset_timing
set report_name resets
set default_stage final
set bound "at least"
source flow/check_common.tcl

# RECOVERY AND REMOVAL
# Worst slack over every asynchronous reset or set pin of each domain's registers. The reset
# synchronizers' own clear pins (clears) are asserted from outside the domain and have no removal check,
# by the crossing constraints. Any other pin without both checks is untimed and fails.
set synchronizer_clears [get_pins -quiet {*u_reset_*.first_n*/RESET_B *u_reset_*.second_n*/RESET_B}]
if {[info exists ::env(SYNC_PAIRS)]} {
    foreach flop $::env(SYNC_PAIRS) { lappend synchronizer_clears [get_pins $flop/RESET_B] }
}
set exempt [lmap pin $synchronizer_clears { get_full_name $pin }]
lappend lines "" [format "%-10s %6s %6s %10s %10s  %s" clock pins clears recovery removal "worst recovery pin"]
foreach clock {core_clk tuner_clk audio_clk} {
    set pins [all_registers -clock [get_clocks $clock] -async_pins]
    if {![llength $pins]} {
        miss reset_recovery "$clock has no asynchronous reset pin"
        continue
    }
    set recovery {}
    set removal {}
    set cleared 0
    set untimed {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {![string is double -strict $late] || abs($late) > 1e9} {
            lappend untimed "$name (recovery)"
        } elseif {![llength $recovery] || $late < [lindex $recovery 0]} {
            set recovery [list $late $name]
        }
        if {[string is double -strict $early] && abs($early) < 1e9} {
            if {![llength $removal] || $early < [lindex $removal 0]} { set removal [list $early $name] }
        } elseif {$name in $exempt} {
            incr cleared
        } else {
            lappend untimed "$name (removal)"
        }
    }
    set figures [lmap worst [list $recovery $removal] {
        if {[llength $worst]} { format %.3f [lindex $worst 0] } else { string cat - }
    }]
    lappend lines [format "%-10s %6d %6d %10s %10s  %s" $clock [llength $pins] $cleared {*}$figures [lindex $recovery 1]]
    if {[llength $untimed]} {
        miss reset_untimed "$clock has [llength $untimed] untimed pins, first [lindex $untimed 0]"
    }
    foreach {key worst} [list reset_recovery $recovery reset_removal $removal] {
        if {[llength $worst]} {
            judge $key "$clock, [llength $pins] pins" [lindex $worst 0] $limit([string range $key 6 end]) [lindex $worst 1]
        } else {
            miss $key "$clock has no timed pin"
        }
    }
}

# NAMED PINS
# RESET_PINS names pins that a change added, each judged and listed on its own.
if {[info exists ::env(RESET_PINS)]} {
    foreach name $::env(RESET_PINS) {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            miss reset_named "no pin $name"
            continue
        }
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        lappend lines [format "%-56s recovery %8s removal %8s" $name $late $early]
        foreach {key slack} [list reset_recovery $late reset_removal $early] {
            if {![string is double -strict $slack] || abs($slack) > 1e9} {
                miss $key "$name is untimed"
            } else {
                judge $key $name $slack $limit([string range $key 6 end])
            }
        }
    }
}

finish $lines
