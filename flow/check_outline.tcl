source [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "flow/check_limits.tcl"}]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/bsm/floorplan.odb"}]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/bsm"}]
set stage [file rootname [file tail $database]]
if {![file exists $database]} {
    puts "FAIL check_outline: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Tap cells, fill and antenna diodes are left out, since the outline is sized from the netlist alone.
set cell_area 0.0
set macro_area 0.0
set taps 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
        set taps [expr {$taps + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
set aspect [expr {$width / $height}]

# VERDICT
set lines [list "outline of $database, written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]" ""]
lappend lines [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, physical-only cells %.0f um2" \
    $width $height $cell_area $macro_area $taps]
lappend lines [format "utilization %.4f (%.4f with the physical-only cells), aspect %.4f" \
    $utilization [expr {($cell_area + $macro_area + $taps) / ($width * $height)}] $aspect] ""
set failures 0
foreach {key value target tolerance} [list \
        outline_utilization $utilization $limit(utilization) $limit(utilization_tolerance) \
        outline_aspect $aspect $limit(aspect) $limit(aspect_tolerance)] {
    set verdict [expr {abs($value - $target) <= $tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    lappend lines [format "%s %s: %.4f, %.3f +- %.3f" $verdict $key $value $target $tolerance]
}
lappend lines "check_outline: [expr {2 - $failures}] passed, $failures failed"

file mkdir $out
set file [open $out/${stage}_outline.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
