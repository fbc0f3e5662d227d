# The first flop of the tuner monitor's toggle synchronizer, a core_clk sink, is moved to the north-west
# corner of the core, far from its leaf of the clock tree and from its second flop.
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
$inst setLocation [expr {[$core xMin] + 20000}] [expr {[$core yMax] - 20000}]
puts "move_sink: [$inst getName] moved from ($x, $y) to ([join [$inst getLocation] {, }])"

file mkdir build/checks
write_db build/checks/moved_sink.odb
