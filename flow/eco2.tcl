# ECO 2 IN METAL
# Maps the sticky loss-of-lock bit onto spare cells of release 1.4's final database and moves two
# revision bits to the other output of their tie cells. No cell is added, removed, moved or resized:
# only connections change. The wires of every changed net are taken off here, and the nets are routed
# in a scratch session that holds all other wiring as fixed (flow/eco2_route.tcl).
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

proc plain {name} { string map {\\ {}} $name }

# A register by the name of its RTL variable
proc register {stem} {
    foreach inst [$::block getInsts] {
        if {[string first "$stem\$" [plain [$inst getName]]] == 0} { return $inst }
    }
    error "eco2: no register $stem"
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco2: [$inst getName]/$pin is on no net" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# CHANGED NETS
# A net that gains or loses a pin has its wires taken off and is routed again.
set changed {}
proc touch {net} {
    if {[lsearch -exact $::changed [$net getName]] >= 0} return
    lappend ::changed [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::held_back $net
    }
    touch $net
    $iterm connect $net
}
set held_back {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::changed $name
    return $net
}

# A net that has kept only its driver goes, and its wires with it.
proc drop_if_bare {net} {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
    lappend ::dropped [$net getName]
    set ::changed [lsearch -all -inline -not -exact $::changed [$net getName]]
    odb::dbNet_destroy $net
}
set dropped {}

# SPARES
# A spare is free while every input is on its island's tie net and its outputs are open.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind] || $kind eq "tie"} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set open 0 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${island}_tie_low")} { set open 0 }
    }
    if {$open} { dict lappend free $kind $inst }
}
set used {}

# The free spare of a kind nearest a point
proc take {kind x y} {
    set best ""
    foreach inst [dict get $::free $kind] {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "eco2: no free spare $kind" }
    set inst [lindex $best 1]
    $inst setDoNotTouch 0
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
    lappend ::used [$inst getName]
    puts [format "eco2: %s %s, %.0f um from its anchor" $kind [$inst getName] [expr {[lindex $best 0] / double($::dbu)}]]
    return $inst
}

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
proc tie_load {tie output} {
    set net [[$tie findITerm $output] getNet]
    if {$net eq "NULL"} { error "eco2: [$tie getName]/$output drives nothing" }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "eco2: [$tie getName]/$output has no load"
}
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
foreach {bit from to} {0 HI LO 1 LO HI} {
    set tie [$block findInst "u_config.g_revision\[$bit\].u_tie.u_cell"]
    set pin [tie_load $tie $from]
    set old [$pin getNet]
    set net [[$tie findITerm $to] getNet]
    if {$net eq "NULL"} {
        set net [new_net eco2_revision_$bit]
        [$tie findITerm $to] connect $net
    }
    move_pin $pin $net
    drop_if_bare $old
}

# The tie nets of the islands that gave cells lost pins and are routed again.
foreach name $used {
    regexp {^spare_(\d+)_} $name -> island
    set net [$block findNet spare_${island}_tie_low]
    if {$net ne "NULL"} { touch $net }
}

# Spare gates and tie nets stay dont_touch, as release 1.4 left them.
foreach name $used {
    set inst [$block findInst $name]
    if {![string match *_sdf* $name]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_low [$net getName]]} { $net setDoNotTouch 1 }
}
foreach net $held_back { $net setDoNotTouch 1 }

# OUTPUTS
write_db $out/patched.odb
write_def $out/patched.def
set file [open $out/changed_nets.txt w]
puts $file [join [lsort -unique $changed] \n]
close $file
set file [open $out/used_spares.txt w]
puts $file [join $used \n]
close $file
puts "eco2: [llength $used] spares used, [llength [lsort -unique $changed]] nets changed, [llength $dropped] nets dropped ([join $dropped {, }])"
