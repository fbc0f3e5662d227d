source [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "flow/check_limits.tcl"}]

# LIBRARIES
# One corner a session, so that every arrival below belongs to that corner alone. The SRAMs have a
# typical view only, which stands in at every corner.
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
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr ::failures }
    set line [format "%s %s %s at %s: %.3f ns, at most %.3f" $verdict $key $item $::corner $value $limit]
    lappend ::verdicts [expr {$where eq "" ? $line : "$line ($where)"}]
}

proc miss {key text} {
    incr ::failures
    lappend ::verdicts "FAIL $key: $text"
}

proc finish {lines} {
    set passed [expr {[llength $::verdicts] - $::failures}]
    lappend lines "" {*}$::verdicts "clock_report: $passed passed, $::failures failed"
    file mkdir $::out
    set file [open $::out/${::stage}_clocks_$::corner.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    exit [expr {$::failures ? 1 : 0}]
}

# DESIGN
# CLOCK_STAGE names a database of the build folder, CHECK_DB any other.
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
    set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : [file rootname [file tail $database]]}]
} else {
    set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts_trial"}]
    set database build/bsm/$stage.odb
}
if {![file exists $database]} {
    miss clock_report "$database is missing"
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
set dbu [$block getDbUnitsPerMicron]
set written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]
set lines [list "corner $corner, database $database, written $written"]

# PARASITICS
# A routed database is timed with its own extracted parasitics, and never with estimates. The trial tree
# has no wires and is timed with estimates from the placement.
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
        miss clock_report "$database is routed and $spef is missing"
        finish $lines
    }
    if {[file mtime $spef] < [file mtime $database]} {
        miss clock_report "$spef is older than $database"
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

# INSERTION DELAY AND SKEW
# Late arrivals, derate included, at every register and macro clock pin of the domain, and the slowest
# edge there
lappend lines "" [format "%-10s %-7s %6s %8s %8s %8s %8s %8s" clock sinks count min mean max skew slew]
foreach clock {core_clk tuner_clk audio_clk} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match sky130_sram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    if {![llength $flops] || (![llength $macros] && $clock eq "core_clk")} {
        miss clock_insertion "$clock reaches [llength $flops] registers and [llength $macros] macro clock pins"
        continue
    }
    set unclocked [lmap pin [concat $flops $macros] {
        if {[string is double -strict [get_property $pin arrival_max_rise]]} continue
        get_full_name $pin
    }]
    if {[llength $unclocked]} {
        miss clock_insertion "$clock has no arrival at [llength $unclocked] clock pins, first [lindex $unclocked 0]"
        continue
    }
    foreach {kind pins} [list flops $flops macros $macros all [concat $flops $macros]] {
        if {![llength $pins]} continue
        set arrivals [lsort -real -index 1 [lmap pin $pins { list $pin [get_property $pin arrival_max_rise] }]]
        set low [lindex $arrivals 0 1]
        set high [lindex $arrivals end 1]
        set mean [expr {[tcl::mathop::+ {*}[lmap pair $arrivals { lindex $pair 1 }]] / [llength $arrivals]}]
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]]
        lappend lines [format "%-10s %-7s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" \
            $clock $kind [llength $pins] $low $mean $high [expr {$high - $low}] $slew]
    }
    judge clock_insertion $clock $high $limit(${clock}_insertion) [get_full_name [lindex $arrivals end 0]]
    judge clock_skew $clock [expr {$high - $low}] $limit(skew) \
        "[get_full_name [lindex $arrivals 0 0]] to [get_full_name [lindex $arrivals end 0]]"
}

# SYNCHRONIZER PAIRS
# Delay from the first flop's clock pin to the second flop's D
proc later {pin} { expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])} }
proc sooner {pin} { expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])} }

lappend lines "" [format "%-64s %8s %8s %8s" synchronizer distance delay slack]
set worst {}
set pairs 0
foreach second [get_cells {*u_sync_*.second* *u_reset_*.second_n*}] {
    set name [get_full_name $second]
    set first [get_cells -quiet [string map {.second_n .first_n .second .first} $name]]
    if {[llength $first] != 1} {
        miss synchronizer_delay "$name has no first flop of its own"
        continue
    }
    lassign [[$block findInst $name] getLocation] ax ay
    lassign [[$block findInst [get_full_name $first]] getLocation] bx by
    set distance [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
    set data [get_pins -of_objects $second -filter "name == D"]
    set clock_pin [get_pins -of_objects $first -filter "name == CLK"]
    set delay [expr {[later $data] - [get_property $clock_pin arrival_max_rise]}]
    lappend lines [format "%-64s %8.1f %8.3f %8.3f" $name $distance $delay [get_property $data slack_max]]
    incr pairs
    if {![llength $worst] || $delay > [lindex $worst 1]} { set worst [list $name $delay] }
}
if {[llength $worst]} {
    judge synchronizer_delay "worst of $pairs" [lindex $worst 1] $limit(synchronizer_delay) [lindex $worst 0]
} else {
    miss synchronizer_delay "no synchronizer found"
}

# GRAY POINTERS
# Spread of the bits of each pointer at its first flops, launch clock latency included
lappend lines "" [format "%-48s %5s %8s %8s %8s" pointer bits earliest latest spread]
set pointers {}
foreach first [get_cells {*u_sync_*pointer.first*}] {
    regexp {^(.*)\.first} [get_full_name $first] -> pointer
    dict lappend pointers $pointer [get_pins -of_objects $first -filter "name == D"]
}
if {![dict size $pointers]} {
    miss gray_spread "no Gray pointer synchronizer found"
}
dict for {pointer pins} $pointers {
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins { sooner $pin }]]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { later $pin }]]
    lappend lines [format "%-48s %5d %8.3f %8.3f %8.3f" $pointer [llength $pins] $earliest $latest [expr {$latest - $earliest}]]
    if {[llength $pins] < 2} {
        miss gray_spread "$pointer has [llength $pins] bit"
        continue
    }
    judge gray_spread $pointer [expr {$latest - $earliest}] $limit(gray_spread)
}

# SETUP AND HOLD
# Worst and total negative slack of each path group, with the tree's propagated clocks. Sign-off judges
# these, so they are listed here only beside the tree's figures.
lappend lines "" [format "%-14s %-5s %9s %8s %10s" group check endpoints worst total]
foreach {check delay} {setup max hold min} {
    with_output_to_variable text {
        report_checks -path_delay $delay -format end -group_path_count 1000000 -digits 3
    }
    set groups {}
    foreach line [split $text \n] {
        if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
            dict set groups $group {count 0 worst {} total 0.0}
        } elseif {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict with groups $group {
                incr count
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                if {$slack < 0} { set total [expr {$total + $slack}] }
            }
        }
    }
    dict for {group figures} $groups {
        dict with figures {
            lappend lines [format "%-14s %-5s %9d %8.3f %10.3f" $group $check $count $worst $total]
        }
    }
}

finish $lines
