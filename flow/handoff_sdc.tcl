set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views build/bsm/views
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $views/${sram}_TT_1p8V_25C.lib
}
read_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/bsm/final.odb"}]
read_spef $folder/bsm_top_$corner.spef

# BLOCK CONSTRAINTS
set constraints constraints/bsm_$mode.sdc
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# REFERENCE PINS
# The constraints as the timer holds them name the register that each budget counts from.
set written $folder/bsm_${mode}_${corner}_as_read.sdc
write_sdc $written
set file [open $written]
set held [split [read $file] \n]
close $file
file delete $written

set reference {}
set budgets {}
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
foreach line $held {
    if {![string match {*-reference_pin*} $line]} continue
    if {![regexp $pattern $line -> direction value clock side pin port]} {
        error "handoff_sdc: unread line in the constraints as held: $line"
    }
    if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
        error "handoff_sdc: $clock has budgets from two reference pins"
    }
    dict set reference $clock $pin
    dict set budgets $direction $side $port [list $clock $value]
}
if {![dict size $reference]} {
    error "handoff_sdc: no budget in $constraints counts from a reference pin"
}

# INSERTION
# The mean arrival is taken as sign-off takes it, midway between early and late at every register of the
# clock, macros and clock gates left out.
set insertion {}
dict for {clock name} $reference {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "handoff_sdc: reference pin $name of $clock not found"
    }
    dict set insertion $clock early [get_property $pin arrival_min_rise]
    dict set insertion $clock late [get_property $pin arrival_max_rise]
    dict set insertion $clock mean [mean_clock_arrival $clock]
    if {[dict get $insertion $clock mean] <= 0.0} {
        error "handoff_sdc: $clock has no mean arrival at its registers"
    }
    puts [format "handoff_sdc: %s %s %s reference %s early %.3f late %.3f ns, mean arrival %.3f ns" $mode $corner \
        $clock $name [dict get $insertion $clock early] [dict get $insertion $clock late] [dict get $insertion $clock mean]]
}

# The hand-off copy counts each budget from the clock at the block's port, which is what a parent
# sees, and adds the block's insertion at this corner. The scan budgets add the mean arrival of
# scan_clk for setup and hold alike, because the tester's window is given against that mean. The host
# and blend budgets follow the reference register, as the parents balance their trees against its
# late arrival. There an input takes the late arrival for setup and the early one for hold. An output
# takes them the other way round, plus the pessimism that the timer takes back on the clock trunk
# that the reference register shares with the output's register. Where that trunk differs between the
# ports of one budget, each port gets a budget of its own.
set mean_clocks {scan_clk}

proc output_credit {port side} {
    with_output_to_variable text {
        report_checks -to [get_ports $port] -path_delay $side -format full -digits 6
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism\s*$} $text -> credit]} {
        error "handoff_sdc: no clock path found in the $side check of $port"
    }
    return $credit
}

proc port_delays {direction side clock value ports} {
    set early [dict get $::insertion $clock early]
    set late [dict get $::insertion $clock late]
    set mean [dict get $::insertion $clock mean]
    set delays {}
    foreach port $ports {
        if {$clock in $::mean_clocks} {
            set delay [expr {$direction eq "input" ? $value + $mean : $value - $mean}]
        } elseif {$direction eq "input"} {
            set delay [expr {$value + ($side eq "max" ? $late : $early)}]
        } else {
            set delay [expr {$value - ($side eq "max" ? $early : $late) - [output_credit $port $side]}]
        }
        dict lappend delays [format %.3f $delay] $port
    }
    return $delays
}

# STAND-ALONE CONSTRAINTS
# The block's file is copied line by line, less the line that sources the sign-off helper.
set file [open $constraints]
set lines [split [read $file] \n]
close $file

set output {}
set clock ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    while {[string match {*\\} $line] && $index + 1 < [llength $lines]} {
        incr index
        append line \n [lindex $lines $index]
    }
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} continue

    if {[regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> clock]} {
        if {![dict exists $reference $clock]} {
            error "handoff_sdc: $clock has no budget with a reference pin"
        }
        if {$clock in $mean_clocks} {
            lappend output "# Budgets against $clock at the port. At $corner they count from the mean arrival of the"
            lappend output [format "# clock at the block's registers, %.3f ns after the port, for setup and hold alike." \
                [dict get $insertion $clock mean]]
            continue
        }
        lappend output "# Budgets against $clock at the port. At $corner the block's budgets count from a register"
        lappend output [format "# that the clock reaches %.3f ns (early) to %.3f ns (late) after the port. Output budgets" \
            [dict get $insertion $clock early] [dict get $insertion $clock late]]
        lappend output "# also give back the derate on the clock trunk that this register shares with the output's."
        continue
    }

    if {[regexp {^\s*set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?[0-9.]+)\s+(\S.*)$} $line -> direction side value objects]} {
        if {$clock eq ""} {
            error "handoff_sdc: budget before its clock in $constraints: $line"
        }
        set ports [lmap port [uplevel #0 [list subst $objects]] { get_full_name $port }]
        foreach port $ports {
            if {![dict exists $budgets $direction $side $port]} {
                error "handoff_sdc: $port has no -$side $direction budget from a reference pin"
            }
            lassign [dict get $budgets $direction $side $port] held_clock held_value
            if {$held_clock ne $clock || abs($held_value - $value) > 1e-4} {
                error "handoff_sdc: $port is held at $held_value from $held_clock, not $value from $clock"
            }
            dict unset budgets $direction $side $port
        }
        set delays [port_delays $direction $side $clock $value $ports]
        if {[dict size $delays] == 1} {
            lappend output "set_${direction}_delay -clock $clock -$side [dict keys $delays] $objects"
            continue
        }
        dict for {delay group} $delays {
            lappend output "set_${direction}_delay -clock $clock -$side $delay \[get_ports {[join [lsort -dictionary $group]]}\]"
        }
        continue
    }

    if {![regexp {^\s*#} $line] && [regexp {outside|at_mean_arrival|mean_clock_arrival|/signoff/} $line]} {
        error "handoff_sdc: line not understood in $constraints: $line"
    }
    lappend output $line
}

# Every budget that the timer holds must have come from a line above.
dict for {direction sides} $budgets {
    dict for {side ports} $sides {
        if {[dict size $ports]} {
            error "handoff_sdc: -$side $direction budgets of [dict keys $ports] not found in $constraints"
        }
    }
}

set target $folder/bsm_${mode}_$corner.sdc
set file [open $target w]
puts -nonewline $file [join $output \n]
close $file
puts "handoff_sdc: wrote $target"
