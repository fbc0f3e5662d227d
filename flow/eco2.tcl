# ECO 2 IN METAL
# Maps the sticky loss-of-lock bit onto spare cells of release 1.4's final database and moves two
# revision bits to the other output of their tie cells. No cell is added, removed, moved or resized:
# only connections change. The wires of every changed net are taken off here, and the nets are routed
# in a scratch session that holds all other wiring as fixed (flow/eco_route.tcl).
#
#   loss       = mux2(locked_before, low, locked)         at the tracker, then a buf_4
#   hold       = mux2(lock_lost, lock_lost & ~write_control, reg_wr_data[9])
#   lock_lost <= nor2(acq_restart, nor2(loss, hold))       on the free core clock, core reset
source flow/setup.tcl
read_db build/bsm/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out build/eco2
file mkdir $out

set eco eco2
source flow/eco_common.tcl

# SOURCES
set locked [register u_tracker.locked]
set locked_before [register u_tracker.locked_before]
set acq_restart [register u_config.acq_restart]
set source [register u_config.source]
set read_bit [register {u_config.reg_rd_data[5]}]
set write_bit [register {u_host_rx.reg_wr_data[9]}]

# ~write_control is the one net that the next states of source and acq_restart both read. Repair may
# have rebuilt its driver, and equivalence with the patched RTL proves the choice.
set source_inputs {}
foreach iterm [[driver_of [net_of $source D]] getITerms] {
    if {[$iterm isInputSignal]} { lappend source_inputs [[$iterm getNet] getName] }
}
set common {}
foreach iterm [[driver_of [net_of $acq_restart D]] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] in $source_inputs} { lappend common [$iterm getNet] }
}
if {[llength $common] != 1} { error "eco2: [llength $common] nets found for ~write_control, one expected" }
set write_control_n [lindex $common 0]
puts "eco2: ~write_control is [$write_control_n getName], driven by [[driver_of $write_control_n] getName]"

# STATUS bit 5 and the revision bits
set status_tie [$block findInst {u_config.g_status_reserved[0].u_tie.u_cell}]
set status_pin [tie_load $status_tie LO]

# SET TERM AT THE TRACKER
lassign [centre [list $locked $locked_before]] x y
set loss_mux [take mux2 $x $y]
set loss_buffer [take buf $x $y]
move_pin [$loss_mux findITerm A0] [net_of $locked_before Q]
move_pin [$loss_mux findITerm S] [net_of $locked Q]
set loss [new_net eco2_lock_loss]
[$loss_mux findITerm X] connect $loss
[$loss_buffer findITerm A] connect $loss
set loss_buffered [new_net eco2_lock_loss_buffered]
[$loss_buffer findITerm X] connect $loss_buffered

# FLOP AND ITS TERMS AT THE REGISTER FILE
lassign [centre [list [$status_pin getInst] $read_bit $acq_restart]] x y
set flop [take sdfrtp $x $y]
set keep [take and2 $x $y]
set hold_mux [take mux2 $x $y]
set set_gate [take nor2 $x $y]
set next_gate [take nor2 $x $y]

set lock_lost [new_net eco2_lock_lost]
[$flop findITerm Q] connect $lock_lost

move_pin [$keep findITerm A] $lock_lost
move_pin [$keep findITerm B] $write_control_n
set kept [new_net eco2_lock_lost_kept]
[$keep findITerm X] connect $kept

move_pin [$hold_mux findITerm A0] $lock_lost
move_pin [$hold_mux findITerm A1] $kept
move_pin [$hold_mux findITerm S] [net_of $write_bit Q]
set held [new_net eco2_lock_lost_held]
[$hold_mux findITerm X] connect $held

move_pin [$set_gate findITerm A] $loss_buffered
move_pin [$set_gate findITerm B] $held
set staying_n [new_net eco2_lock_lost_staying_n]
[$set_gate findITerm Y] connect $staying_n

move_pin [$next_gate findITerm A] [net_of $acq_restart Q]
move_pin [$next_gate findITerm B] $staying_n
set next [new_net eco2_lock_lost_next]
[$next_gate findITerm Y] connect $next

# The flop takes the clock leaf and the reset of reg_rd_data, and joins the chain after reg_rd_data[5].
move_pin [$flop findITerm D] $next
move_pin [$flop findITerm CLK] [net_of $read_bit CLK]
move_pin [$flop findITerm RESET_B] [net_of $acq_restart RESET_B]
move_pin [$flop findITerm SCE] [net_of $read_bit SCE]
set chain [net_of $read_bit Q]
set successor ""
foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set successor $iterm }
}
if {$successor eq ""} { error "eco2: [$read_bit getName] has no chain successor" }
move_pin [$flop findITerm SCD] $chain
move_pin $successor $lock_lost
puts "eco2: [$flop getName] joins the chain between [$read_bit getName] and [[$successor getInst] getName]"

# STATUS bit 5 reads the flop in the place of its tie cell.
set status_net [$status_pin getNet]
move_pin $status_pin $lock_lost
drop_if_bare $status_net

# REVISION 0x02
# Bit 0 moves from HI to LO, bit 1 from LO to HI.
move_revision_bit 0 HI LO
move_revision_bit 1 LO HI

finish_eco $out
