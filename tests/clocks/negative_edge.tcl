# The blend FIFO's first drop counter bit becomes a negative-edge register, on the trial tree or on a
# faulty copy given by FAULT_SOURCE, so that the clock report must count it or fail on its edge.
set source [expr {[info exists ::env(FAULT_SOURCE)] ? $::env(FAULT_SOURCE) : "build/bsm/cts_trial.odb"}]
set target [expr {[info exists ::env(FAULT_TARGET)] ? $::env(FAULT_TARGET) : "build/checks/negative_edge.odb"}]
read_db $source
set block [ord::get_db_block]

set register [$block findInst {u_blend_fifo.drop_count[0]$_DFFE_PP0P_}]
if {$register eq "NULL" || ![string match *__sdfrtp_* [[$register getMaster] getName]]} {
    error "negative_edge: no drop counter register with a reset in the blend FIFO"
}

# Scan is left out, and the other pins keep their nets.
set name [$register getName]
set location [$register getLocation]
set nets {}
foreach {old new} {CLK CLK_N D D RESET_B RESET_B Q Q} {
    set net [[$register findITerm $old] getNet]
    $net setDoNotTouch 0
    lappend nets $new $net
}
$register setDoNotTouch 0
odb::dbInst_destroy $register
set register [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfrtn_1] $name]
$register setLocation {*}$location
$register setPlacementStatus PLACED
foreach {pin net} $nets {
    [$register findITerm $pin] connect $net
}
puts "negative_edge: $name is now a [[$register getMaster] getName], from $source"

file mkdir [file dirname $target]
write_db $target
