set check_name clock_report
set report_name clocks
set default_stage cts_trial
set bound "at most"
source flow/check_common.tcl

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

# MACRO CLOCK EDGES
# The edge of core_clk that reaches each macro clock pin, found by walking the netlist back to the clock
# pin and counting inverting cells. A clock gate in a leaf's place would see the inverted clock and
# clock its macro on the falling edge, which the timing view alone does not show.
proc clock_source {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 40} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] 0 0] }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {__(clk)?inv_} $master]} {
            set flip 1
            set inputs {A}
        } elseif {[regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $master]} {
            set flip 0
            set inputs {A}
        } elseif {[regexp {__s?dlclkp_} $master]} {
            set flip 0
            set inputs {CLK}
        } elseif {[regexp {__mux2i?_} $master]} {
            set flip [string match *mux2i* $master]
            set inputs {A0 A1}
        } else {
            return [list "" 0 0 $master]
        }
        foreach input $inputs {
            set found [clock_source [$cell findITerm $input] [expr {$depth + 1}]]
            if {[lindex $found 0] eq "core_clk"} {
                lassign $found port inversions cells
                return [list $port [expr {$inversions + $flip}] [expr {$cells + 1}]]
            }
        }
        return [list "" 0 0 $master]
    }
    return {}
}

lappend lines "" [format "%-52s %-8s %6s %10s" "macro clock pin" edge cells inverters]
set falling 0
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {clk0 clk1} {
        set iterm [$inst findITerm $pin_name]
        set name "[string map {\\ {}} [$inst getName]]/$pin_name"
        lassign [clock_source $iterm 0] port inversions cells stop
        if {$port ne "core_clk"} {
            miss clock_edge "$name does not trace back to core_clk[expr {$stop ne "" ? " (stopped at $stop)" : ""}]"
            continue
        }
        set edge [expr {$inversions % 2 ? "falling" : "rising"}]
        lappend lines [format "%-52s %-8s %6d %10d" $name $edge $cells $inversions]
        incr macro_pins
        if {$edge eq "falling"} {
            miss clock_edge "$name is clocked by the falling edge of core_clk ($inversions inverters)"
            incr falling
        }
    }
}
if {!$falling && $macro_pins == 20} {
    lappend verdicts "PASS clock_edge: every one of the 20 macro clock pins is clocked by the rising edge of core_clk"
} elseif {$macro_pins != 20} {
    miss clock_edge "$macro_pins macro clock pins traced to core_clk, 20 expected"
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
