# The clock of the blend FIFO's second drop counter bit passes through an AND gate, which the walk
# back to core_clk cannot follow.
read_db build/bsm/cts_trial.odb
set block [ord::get_db_block]

set register [$block findInst {u_blend_fifo.drop_count[1]$_DFFE_PP0P_}]
if {$register eq "NULL"} {
    error "and_clock: no drop counter register in the blend FIFO"
}
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_net setDoNotTouch 0
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1] and_clock_gate]
$gate setLocation {*}[$register getLocation]
$gate setPlacementStatus PLACED
set gated [odb::dbNet_create $block and_clock_net]
$clock_pin disconnect
[$gate findITerm A] connect $clock_net
[$gate findITerm B] connect $clock_net
[$gate findITerm X] connect $gated
$clock_pin connect $gated
puts "and_clock: [$register getName] now clocked through [$gate getName]"

file mkdir build/checks
write_db build/checks/and_clock.odb
