# The clock gate of the twiddle RAM's port A is put behind an inverter, as a gate on a trunk would be
# without its inverting hub, so that clk0 sees the falling edge of core_clk. Its clone beside clk1
# keeps the rising edge.
read_db build/bsm/cts_trial.odb
set block [ord::get_db_block]

set gate [$block findInst {u_fft.u_twiddle_ram.u_clock_gate_port_a.u_cell}]
if {$gate eq "NULL"} {
    error "invert_gate: no port A clock gate on the twiddle RAM"
}
set clock_pin [$gate findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_net setDoNotTouch 0
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4] invert_gate_inverter]
$inverter setLocation {*}[$gate getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block invert_gate_clock]
$clock_pin disconnect
[$inverter findITerm A] connect $clock_net
[$inverter findITerm Y] connect $inverted
$clock_pin connect $inverted
puts "invert_gate: [$gate getName] now clocked through [$inverter getName]"

file mkdir build/checks
write_db build/checks/inverted_gate.odb
