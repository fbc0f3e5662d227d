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

# DESIGN
# A later stage (CLOCK_STAGE) is timed with its extracted parasitics where the stage wrote them for
# this corner, and otherwise with estimates from the placement, as the tree itself is.
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts_trial"}]
read_db build/bsm/$stage.odb
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -clock -layers {met3 met4}
set ::clock_tree_built 1
read_sdc constraints/bsm_func.sdc
set_propagated_clock [all_clocks]
set spef build/bsm/${stage}_$corner.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INSERTION DELAY AND SKEW
# Late arrivals, derate included, at every register and macro clock pin of the domain, and the slowest
# edge there
set lines [list "corner $corner, $stage, wires $parasitics" ""]
lappend lines [format "%-10s %-7s %6s %8s %8s %8s %8s %8s" clock sinks count min mean max skew slew]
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
    foreach {kind pins} [list flops $flops macros $macros all [concat $flops $macros]] {
        if {![llength $pins]} continue
        set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
        set low [lindex $arrivals 0]
        set high [lindex $arrivals end]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]]
        lappend lines [format "%-10s %-7s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" \
            $clock $kind [llength $pins] $low $mean $high [expr {$high - $low}] $slew]
    }
}

# SYNCHRONIZER PAIRS
# Delay from the first flop's clock pin to the second flop's D, against the 1.8 ns bound
proc later {pin} { expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])} }
proc sooner {pin} { expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])} }

lappend lines "" [format "%-64s %8s %8s %8s" synchronizer distance delay slack]
foreach second [get_cells {*u_sync_*.second* *u_reset_*.second_n*}] {
    set name [get_full_name $second]
    set first [get_cells [string map {.second_n .first_n .second .first} $name]]
    lassign [[$block findInst $name] getLocation] ax ay
    lassign [[$block findInst [get_full_name $first]] getLocation] bx by
    set distance [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
    set data [get_pins -of_objects $second -filter "name == D"]
    set clock_pin [get_pins -of_objects $first -filter "name == CLK"]
    set delay [expr {[later $data] - [get_property $clock_pin arrival_max_rise]}]
    lappend lines [format "%-64s %8.1f %8.3f %8.3f" $name $distance $delay [get_property $data slack_max]]
}

# GRAY POINTERS
# Spread of the bits of each pointer at its first flops, launch clock latency included, against 6 ns
lappend lines "" [format "%-48s %5s %8s %8s %8s" pointer bits earliest latest spread]
set pointers {}
foreach first [get_cells {*u_sync_*pointer.first*}] {
    regexp {^(.*)\.first} [get_full_name $first] -> pointer
    dict lappend pointers $pointer [get_pins -of_objects $first -filter "name == D"]
}
dict for {pointer pins} $pointers {
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins { sooner $pin }]]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { later $pin }]]
    lappend lines [format "%-48s %5d %8.3f %8.3f %8.3f" $pointer [llength $pins] $earliest $latest [expr {$latest - $earliest}]]
}

# SETUP AND HOLD
# Worst and total negative slack of each path group, with the tree's propagated clocks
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

set report [open build/bsm/${stage}_clocks_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
