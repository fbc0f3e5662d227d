source [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "flow/check_limits.tcl"}]

# LIBRARIES
# One corner a session, as in the clock report.
set corner $::env(CLOCK_CORNER)
set cell_lib [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]
define_corners $corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty build/bsm/views/${sram}_TT_1p8V_25C.lib
}

# VERDICTS
set verdicts {}
set failures 0
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/bsm"}]

proc judge {key item value limit {where ""}} {
    set verdict [expr {$value >= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr ::failures }
    set line [format "%s %s %s at %s: %.3f ns, at least %.3f" $verdict $key $item $::corner $value $limit]
    lappend ::verdicts [expr {$where eq "" ? $line : "$line ($where)"}]
}

proc miss {key text} {
    incr ::failures
    lappend ::verdicts "FAIL $key: $text"
}

proc finish {lines} {
    set passed [expr {[llength $::verdicts] - $::failures}]
    lappend lines "" {*}$::verdicts "reset_timing: $passed passed, $::failures failed"
    file mkdir $::out
    set file [open $::out/${::stage}_resets_$::corner.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    exit [expr {$::failures ? 1 : 0}]
}

# DESIGN
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
    set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : [file rootname [file tail $database]]}]
} else {
    set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
    set database build/bsm/$stage.odb
}
if {![file exists $database]} {
    miss reset_timing "$database is missing"
    finish {}
}
read_db $database
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -clock -layers {met3 met4}
set ::clock_tree_built 1
read_sdc constraints/bsm_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]
set lines [list "corner $corner, database $database, written $written"]

# PARASITICS
# As in the clock report: a routed database needs its own extracted parasitics.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $database]_$corner.spef"}]
if {$routed || [info exists ::env(CHECK_SPEF)]} {
    if {![file exists $spef]} {
        miss reset_timing "$database is routed and $spef is missing"
        finish $lines
    }
    if {[file mtime $spef] < [file mtime $database]} {
        miss reset_timing "$spef is older than $database"
        finish $lines
    }
}
if {[file exists $spef]} {
    read_spef $spef
    lappend lines "wires extracted ($spef)"
} else {
    estimate_parasitics -placement
    lappend lines "wires estimated from the placement"
}

# RECOVERY AND REMOVAL
# Worst slack over every asynchronous reset or set pin of each domain's registers. The reset
# synchronizers' own clear pins (clears) are asserted from outside the domain and have no removal check,
# by the crossing constraints. Any other pin without both checks is untimed and fails.
set synchronizer_clears [get_pins -quiet {*u_reset_*.first_n*/RESET_B *u_reset_*.second_n*/RESET_B}]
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

finish $lines
