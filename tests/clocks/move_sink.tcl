# The first flop of the tuner monitor's toggle synchronizer, a core_clk sink, is moved to the corner of
# the core farthest from the leaf of the clock tree that drives it, and so far from its second flop.
read_db build/bsm/cts_trial.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

set moved {}
foreach inst [$block getInsts] {
    if {[string match {u_tuner_monitor.u_sync_toggle.first*} [$inst getName]]} { lappend moved $inst }
}
if {[llength $moved] != 1} {
    error "move_sink: [llength $moved] flops match the synchronizer's first flop"
}
set inst [lindex $moved 0]
lassign [$inst getLocation] x y
set leaf_x $x
set leaf_y $y
foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] leaf_x leaf_y }
}
set farthest -1
foreach corner_x [list [expr {[$core xMin] + 20000}] [expr {[$core xMax] - 20000}]] {
    foreach corner_y [list [expr {[$core yMin] + 20000}] [expr {[$core yMax] - 20000}]] {
        set distance [expr {abs($corner_x - $leaf_x) + abs($corner_y - $leaf_y)}]
        if {$distance > $farthest} {
            set farthest $distance
            set target [list $corner_x $corner_y]
        }
    }
}
$inst setLocation {*}$target
puts "move_sink: [$inst getName] moved from ($x, $y) to ([join [$inst getLocation] {, }])"

file mkdir build/checks
write_db build/checks/moved_sink.odb
