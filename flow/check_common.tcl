source [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "flow/check_limits.tcl"}]

# LIBRARIES
# One corner a session, so that every arrival belongs to that corner alone. The SRAMs have a typical
# view only, which stands in at every corner.
set corner $::env(CLOCK_CORNER)
set cell_lib [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]
define_corners $corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty build/bsm/views/${sram}_TT_1p8V_25C.lib
}

# VERDICTS
# The calling script sets check_name, report_name (the word in its file name), default_stage and
# bound, which is "at most" where its limits are ceilings and "at least" where they are floors.
set verdicts {}
set failures 0

proc judge {key item value limit {where ""}} {
    set pass [expr {$::bound eq "at most" ? $value <= $limit : $value >= $limit}]
    if {!$pass} { incr ::failures }
    set line [format "%s %s %s at %s: %.3f ns, %s %.3f" [expr {$pass ? "PASS" : "FAIL"}] $key $item $::corner \
        $value $::bound $limit]
    lappend ::verdicts [expr {$where eq "" ? $line : "$line ($where)"}]
}

proc miss {key text} {
    incr ::failures
    lappend ::verdicts "FAIL $key: $text"
}

proc finish {lines} {
    set passed [expr {[llength $::verdicts] - $::failures}]
    lappend lines "" {*}$::verdicts "$::check_name: $passed passed, $::failures failed"
    file mkdir $::out
    set file [open $::out/${::stage}_${::report_name}_$::corner.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    exit [expr {$::failures ? 1 : 0}]
}

# DESIGN
# CLOCK_STAGE names a database of the build folder, CHECK_DB any other. A report on another database
# goes beside it unless CHECK_OUT says otherwise.
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
    set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : [file rootname [file tail $database]]}]
    set out [file dirname $database]
} else {
    set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : $default_stage}]
    set database build/bsm/$stage.odb
    set out build/bsm
}
if {[info exists ::env(CHECK_OUT)]} {
    set out $::env(CHECK_OUT)
}
if {![file exists $database]} {
    miss $check_name "$database is missing"
    finish {}
}
read_db $database
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -clock -layers {met3 met4}
set ::clock_tree_built 1
read_sdc constraints/bsm_func.sdc
# An ECO's own constraints, such as the bounds of a synchronizer drawn on spare flops
if {[info exists ::env(EXTRA_SDC)]} {
    read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]
set lines [list "corner $corner, database $database, written $written"]

# PARASITICS
# A routed database is timed with its own extracted parasitics (<database root>_<corner>.spef), and
# never with estimates. The trial tree has no wires and is timed with estimates from the placement.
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
        miss $check_name "$database is routed and $spef is missing"
        finish $lines
    }
    if {[file mtime $spef] < [file mtime $database]} {
        miss $check_name "$spef is older than $database"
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
