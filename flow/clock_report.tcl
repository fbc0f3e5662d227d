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

# CLOCK EDGES AT THE SINKS
# The edge of core_clk that reaches each sink, found by walking the netlist back to the clock port and
# counting inverting cells. A register behind an inverting hub on an inverter leaf, or a gate in a
# leaf's place, is clocked half a period late, which the timing view shows only as a late arrival.
proc net_source {net depth} {
    if {$net eq "NULL" || $depth > 40} { return {} }
    if {[dict exists $::net_sources $net]} { return [dict get $::net_sources $net] }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set found [list [$bterm getName] 0 0 "" {}] }
    }
    foreach driver [$net getITerms] {
        if {[llength $found] || ![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set found [list "" 0 0 $master {}]
        if {[regexp {__(clk)?inv(lp)?_} $master]} {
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
            continue
        }
        foreach input $inputs {
            lassign [net_source [[$cell findITerm $input] getNet] [expr {$depth + 1}]] port inversions cells stop inverting
            if {$stop ne "" && $port eq ""} { lset found 3 $stop }
            if {$port eq "core_clk"} {
                if {$flip} { lappend inverting [string map {\\ {}} [$cell getName]] }
                set found [list $port [expr {$inversions + $flip}] [expr {$cells + 1}] "" $inverting]
                break
            }
        }
    }
    dict set ::net_sources $net $found
    return $found
}
set net_sources {}

# The sinks are the clock pins that the timing view puts on core_clk, and every macro clock pin of the
# netlist, so that a macro that has lost its clock is still counted. Each sink expects the clock at
# true polarity, so a negative-edge register or a low latch acts on the falling edge of core_clk.
set sinks {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    dict set sinks [sta::sta_to_db_pin $pin] $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {clk0 clk1} {
        set iterm [$inst findITerm $pin_name]
        if {![dict exists $sinks $iterm]} {
            dict set sinks $iterm [get_pins -quiet [$inst getName]/$pin_name]
        }
    }
}
set kinds {
    CLK    {register rise}
    CLK_N  {{negative-edge register} fall}
    GATE   {latch rise}
    GATE_N {{low latch} fall}
    clk0   {macro rise}
    clk1   {macro rise}
}

proc count_of {key} { expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0} }

set rows {}
set counts {}
set wrong {}
dict for {iterm pin} $sinks {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set name "[string map {\\ {}} [$inst getName]]/$pin_name"
    set master [[$inst getMaster] getName]
    set driver -
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [string map {\\ {}} [[$other getInst] getName]] }
    }

    # Unknown and untraced sinks stay in the table, with dashes for what is missing.
    set row [list $name - $master - - - - - $driver]
    if {![dict exists $kinds $pin_name] || ([[$inst getMaster] isBlock] != [string match clk? $pin_name])} {
        miss clock_edge "$name is a clock pin of a kind that the report does not know ($master)"
        lappend rows [lreplace $row 3 3 unknown]
        continue
    }
    lassign [dict get $kinds $pin_name] kind transition
    lset row 1 $kind
    lassign [net_source [$iterm getNet] 0] port inversions cells stop inverting
    if {$port ne "core_clk"} {
        miss clock_edge "$name does not trace back to core_clk[expr {$stop ne "" ? " (stopped at $stop)" : ""}]"
        lappend rows [lreplace $row 3 3 untraced]
        continue
    }
    set expected [expr {$transition eq "rise" ? "rising" : "falling"}]
    set edge [expr {($transition eq "rise") == ($inversions % 2 == 0) ? "rising" : "falling"}]
    set row [lreplace $row 3 5 $edge $inversions $cells]
    dict incr counts "$kind $edge"
    if {$edge ne $expected} {
        lappend wrong [list $name $kind $edge $expected $inversions $inverting]
    }
    if {$pin eq "" || ![string is double -strict [get_property $pin arrival_max_$transition]]} {
        miss clock_edge "$name has no arrival of core_clk"
        lappend rows $row
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend rows [lreplace $row 6 7 [format %.3f [get_property $pin arrival_max_$transition]] [format %.3f $slew]]
}

# Every failing sink is in the table, and the first ten are named here.
set wrong [lsort -index 0 $wrong]
foreach sink [lrange $wrong 0 9] {
    lassign $sink name kind edge expected inversions inverting
    set text "$name is clocked by the $edge edge of core_clk ($inversions inverters: [join $inverting {, }])"
    miss clock_edge [expr {$expected eq "rising" ? $text : "$text, where a $kind expects the $expected edge"}]
}
if {[llength $wrong] > 10} {
    miss clock_edge "[expr {[llength $wrong] - 10}] more sinks are clocked by the wrong edge of core_clk, listed in ${stage}_sinks_$corner.txt"
}

set macro_pins [expr {[count_of {macro rising}] + [count_of {macro falling}]}]
if {$macro_pins != 20} {
    miss clock_edge "$macro_pins macro clock pins traced to core_clk, 20 expected"
} elseif {![dict exists $counts {macro falling}]} {
    lappend verdicts "PASS clock_edge: every one of the 20 macro clock pins is clocked by the rising edge of core_clk"
}

# Negative-edge registers and latches act on their own edges, and are counted in the verdict so that
# one added to the domain is seen.
set registers [count_of {register rising}]
set special 0
set others {}
foreach {key text} {
    {negative-edge register falling} "negative-edge registers on the falling edge"
    {latch rising} "latches opening on the rising edge"
    {low latch falling} "low latches opening on the falling edge"
} {
    incr special [count_of $key]
    lappend others "[count_of $key] $text"
}
set wrong_registers [llength [lsearch -all -index 1 -not -exact $wrong macro]]
if {!$registers} {
    miss clock_edge "no register clock pin traced to core_clk"
} elseif {!$wrong_registers && $special} {
    lappend verdicts "PASS clock_edge: every one of the [expr {$registers + $special}] register and latch clock pins is clocked by the edge that it expects ($registers registers on the rising edge, [join $others {, }])"
} elseif {!$wrong_registers} {
    lappend verdicts "PASS clock_edge: every one of the $registers register clock pins is clocked by the rising edge of core_clk, and core_clk reaches no negative-edge register or latch"
}

set table [list [lindex $lines 0] [lindex $lines 1] \
    "arrival is that of the transition the sink acts on, slew the larger of rise and fall at the pin" "" \
    {*}[lmap row [concat {{sink kind cell edge inv cells arrival slew driver}} [lsort -index 0 $rows]] {
        format "%-64s %-22s %-36s %-8s %4s %5s %8s %8s  %s" {*}$row
    }]]
file mkdir $out
set file [open $out/${stage}_sinks_$corner.txt w]
puts $file [join $table \n]
close $file
lappend lines "" "edges at [llength $rows] core_clk sinks: [join [lmap {key count} $counts { format "%d %s" $count $key }] {, }] (${stage}_sinks_$corner.txt)"

# SLOWEST CLOCK PINS
# The ten clock pins of every domain with the slowest edge, rise or fall, and the cell that drives them
set slews {}
foreach clock {core_clk tuner_clk audio_clk} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        lappend slews [list $pin $clock [expr {max($rise, $fall)}] [expr {$rise >= $fall ? "rise" : "fall"}]]
    }
}
lappend lines "" [format "%-56s %-10s %7s %-10s %-36s %-32s %6s %8s" "clock pin" clock slew transition driver cell fanout distance]
foreach entry [lrange [lsort -real -decreasing -index 2 $slews] 0 9] {
    lassign $entry pin clock slew edge
    set iterm [sta::sta_to_db_pin $pin]
    set driver -
    set master -
    set fanout 0
    set distance 0.0
    lassign [$iterm getAvgXY] placed sink_x sink_y
    foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
            incr fanout
            continue
        }
        set driver [string map {\\ {}} [[$other getInst] getName]]
        set master [[[$other getInst] getMaster] getName]
        lassign [$other getAvgXY] placed driver_x driver_y
        set distance [expr {(abs($driver_x - $sink_x) + abs($driver_y - $sink_y)) / double($dbu)}]
    }
    lappend lines [format "%-56s %-10s %7.3f %-10s %-36s %-32s %6d %8.1f" [get_full_name $pin] $clock $slew $edge \
        $driver [string map {sky130_fd_sc_hd__ {}} $master] $fanout $distance]
}

# SYNCHRONIZER PAIRS
# Delay from the first flop's clock pin to the second flop's D
proc later {pin} { expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])} }
proc sooner {pin} { expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])} }

lappend lines "" [format "%-64s %8s %8s %8s" synchronizer distance delay slack]
set worst {}
set pairs 0
# SYNC_PAIRS adds pairs by instance, first then second, for synchronizers drawn on spare flops.
set named_pairs [expr {[info exists ::env(SYNC_PAIRS)] ? $::env(SYNC_PAIRS) : {}}]
set seconds [get_cells {*u_sync_*.second* *u_reset_*.second_n*}]
foreach {first second} $named_pairs { lappend seconds [get_cells $second] }
foreach second $seconds {
    set name [get_full_name $second]
    set index [lsearch -exact $named_pairs $name]
    if {$index > 0} {
        set first [get_cells [lindex $named_pairs [expr {$index - 1}]]]
    } else {
        set first [get_cells -quiet [string map {.second_n .first_n .second .first} $name]]
    }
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
