# The hub of the free branch above the blend FIFO's drop counter becomes an inverter, as a hub that
# carries gates will, while its registers keep their inverter leaves, so that they see the falling
# edge of core_clk.
read_db build/bsm/cts_trial.odb
set block [ord::get_db_block]

set register [$block findInst {u_blend_fifo.drop_count[0]$_DFFE_PP0P_}]
if {$register eq "NULL"} {
    error "invert_hub: no drop counter register in the blend FIFO"
}
set net [[$register findITerm CLK] getNet]
set hub NULL
set leaf NULL
for {set depth 0} {$depth < 10 && $hub eq "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    if {[regexp {^clock_core_leaf_[0-9]+$} [$driver getName]]} { set leaf $driver }
    if {[regexp {^clock_core_hub_[0-9]+$} [$driver getName]]} { set hub $driver }
    set net [[$driver findITerm A] getNet]
}
if {$hub eq "NULL" || $leaf eq "NULL"} {
    error "invert_hub: the register hangs on no leaf and hub of the free branch"
}
if {![string match *__clkinv_* [[$leaf getMaster] getName]] || ![string match *__clkbuf_16 [[$hub getMaster] getName]]} {
    error "invert_hub: [$leaf getName] is a [[$leaf getMaster] getName] and [$hub getName] a [[$hub getMaster] getName]"
}

# The inverter's output pin has another name, so the hub is replaced rather than swapped.
set name [$hub getName]
set location [$hub getLocation]
set orient [$hub getOrient]
set input [[$hub findITerm A] getNet]
set output [[$hub findITerm X] getNet]
$hub setDoNotTouch 0
$input setDoNotTouch 0
$output setDoNotTouch 0
odb::dbInst_destroy $hub
set hub [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16] $name]
$hub setOrient $orient
$hub setLocation {*}$location
$hub setPlacementStatus PLACED
[$hub findITerm A] connect $input
[$hub findITerm Y] connect $output
puts "invert_hub: $name is now a [[$hub getMaster] getName], above [$leaf getName] ([[$leaf getMaster] getName])"

file mkdir build/checks
write_db build/checks/inverted_hub.odb
