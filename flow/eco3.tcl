# ECO 3 IN METAL
# Counts a partial tuner word from a copy of the word flag that the deserializer's reset does not
# clear, judged four core cycles after the hold rises, on spare cells of release 1.5's final database,
# and raises the revision to 0x03. Only connections change, as in ECO 2.
#
#   word_open <= mux2(word_open, word_active's next state, word_active | rx reset)   tuner clock
#   raised[0] <= raise & ~sample_busy, the gate that fed partial_word                core clock
#   raised[3:1] <= raised[2:0]
#   partial_word <= and2(raised[3], word_open through u_sync_word_active)
source flow/setup.tcl
read_db build/eco2/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out build/eco3
file mkdir $out

set eco eco3
source flow/eco_common.tcl

# The register nearest a spare whose clock and reset come from the same roots as those of a model
# register, through buffers alone, so that a clock gate or another reset never stands between. Nets
# driven by a single-strength cell, such as a hold buffer on a reset, are passed over, so that the
# new load lands on a leaf that a stronger buffer drives.
proc nearest_like {model flop} {
    set clock_root [root_of [net_of $model CLK]]
    set reset_root [root_of [net_of $model RESET_B]]
    lassign [$flop getLocation] x y
    set best ""
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {![string match sky130_fd_sc_hd__sdfrtp_* [[$inst getMaster] getName]]} continue
        set nets {}
        foreach pin {CLK RESET_B SCE} { lappend nets [[$inst findITerm $pin] getNet] }
        if {"NULL" in $nets} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        set weak 0
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver ne "" && [regexp {_1$} [[$driver getMaster] getName]]} { set weak 1 }
        }
        if {$weak} continue
        lassign $nets clock reset
        if {[root_of $clock] ne $clock_root || [root_of $reset] ne $reset_root} continue
        set best [list $distance $inst]
    }
    if {$best eq ""} { error "eco3: no register like [$model getName] for [$flop getName]" }
    puts [format "eco3: %s takes the clock, reset and scan enable of %s, %.0f um away" [$flop getName] \
        [[lindex $best 1] getName] [expr {[lindex $best 0] / double($::dbu)}]]
    return [lindex $best 1]
}

# SOURCES
set word_active [register u_tuner_rx.word_active]
set write_pointer [register {u_sample_fifo.write_gray[0]}]
set sync_first [register u_tuner_monitor.u_sync_word_active.first]
set sync_second [register u_tuner_monitor.u_sync_word_active.second]
set partial [register u_tuner_monitor.partial_word]
set busy [register u_clock_reset.sample_busy]

set word_active_next [net_of $word_active D]
set rx_reset [net_of $word_active RESET_B]
set word_open_core [net_of $sync_second Q]

# partial_word's gate is an and2 of the raise term and the synchronized flag.
set raise_gate [driver_of [net_of $partial D]]
if {[[$raise_gate getMaster] getName] ne "sky130_fd_sc_hd__and2_1"} {
    error "eco3: partial_word is driven by [[$raise_gate getMaster] getName], an and2 expected"
}
set flag_pin ""
foreach pin {A B} {
    if {[[$raise_gate findITerm $pin] getNet] eq $word_open_core} { set flag_pin $pin }
}
if {$flag_pin eq ""} { error "eco3: [$raise_gate getName] does not read the synchronized flag" }

# ~sample_busy, from the inverter that the reset request already has
set busy_n ""
foreach iterm [[net_of $busy Q] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__inv_* [[$inst getMaster] getName]]} {
        set busy_n [[$inst findITerm Y] getNet]
    }
}
if {$busy_n eq ""} { error "eco3: no inverter on u_clock_reset.sample_busy" }
puts "eco3: ~sample_busy is [$busy_n getName], partial_word's gate is [$raise_gate getName]"

# WORD OPEN AT THE DESERIALIZER
lassign [$word_active getLocation] x y
set flop [take sdfrtp $x $y]
set follow [take or2 $x $y]
set select [take mux2 $x $y]

set word_open [join_behind $flop eco3_word_open $word_active $write_pointer $word_active]
move_pin [$follow findITerm A] [net_of $word_active Q]
move_pin [$follow findITerm B] $rx_reset
set following [new_net eco3_word_open_follow]
[$follow findITerm X] connect $following

move_pin [$select findITerm S] $following
move_pin [$select findITerm A1] $word_active_next
move_pin [$select findITerm A0] $word_open
set next [new_net eco3_word_open_next]
[$select findITerm X] connect $next
move_pin [$flop findITerm D] $next

# The monitor's synchronizer reads word_open in the place of word_active.
move_pin [$sync_first findITerm D] $word_open

# FOUR CYCLES AT THE MONITOR
# The old gate now gives raise & ~sample_busy to the first flop, and a spare and2 gives partial_word.
lassign [centre [list $partial $sync_second]] x y
set chain_from $partial
set raised [net_of $partial D]
set stages {}
for {set stage 0} {$stage < 4} {incr stage} {
    set stage_flop [take sdfrtp $x $y]
    lappend stages $stage_flop
}
set judge [take and2 $x $y]

move_pin [$raise_gate findITerm $flag_pin] $busy_n
set partial_next [new_net eco3_partial_word_next]
[$judge findITerm X] connect $partial_next
move_pin [$partial findITerm D] $partial_next

set stage 0
foreach stage_flop $stages {
    move_pin [$stage_flop findITerm D] $raised
    set like [nearest_like $partial $stage_flop]
    set raised [join_behind $stage_flop eco3_raised_[incr stage] $like $like $chain_from]
    set chain_from $stage_flop
}
# A stage more than 100 um from the one before gets that one's output through a spare buffer beside
# it, because a spare flop's output is weak. The last stage can stand far from partial_word, so a
# spare buffer beside it always drives the judging gate and the chain.
for {set stage 1} {$stage < [llength $stages]} {incr stage} {
    set previous [lindex $stages [expr {$stage - 1}]]
    set next [lindex $stages $stage]
    lassign [$previous getLocation] px py
    lassign [$next getLocation] nx ny
    if {abs($px - $nx) + abs($py - $ny) <= 100 * $dbu} continue
    set link [take buf $px $py]
    move_pin [$link findITerm A] [net_of $previous Q]
    set linked [new_net eco3_raised_${stage}_repeated]
    [$link findITerm X] connect $linked
    move_pin [$next findITerm D] $linked
    move_pin [$next findITerm SCD] $linked
}
set last [lindex $stages end]
lassign [$last getLocation] x y
set repeater [take buf $x $y]
set successor [successor_of $last]
move_pin [$repeater findITerm A] $raised
set repeated [new_net eco3_raised_4_buffered]
[$repeater findITerm X] connect $repeated
move_pin $successor $repeated
move_pin [$judge findITerm A] $repeated
move_pin [$judge findITerm B] $word_open_core

# REVISION 0x03
# Bit 0 moves back from LO to HI.
move_revision_bit 0 LO HI

# The stages are core_clk sinks, which the clock report lists one by one.
set file [open $out/core_flops.txt w]
puts $file [join [lmap stage_flop $stages {$stage_flop getName}] \n]
close $file

finish_eco $out
