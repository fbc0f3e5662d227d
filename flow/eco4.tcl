# ECO 4 IN METAL
# Clears the deserializer's open-word flag also through a two-flop release of tuner_rst_n in the tuner
# domain, on spare cells of release 1.6's final database, and raises the revision to 0x04. Only
# connections change, as in ECO 2 and ECO 3.
#
#   first <= 1, second <= first, both cleared by tuner_rst_n                    tuner clock
#   pin release = mux2(second, tuner_rst_n, scan_mode)
#   word_open's RESET_B = and2(tuner_fifo_reset_n, pin release)
source flow/setup.tcl
read_db build/eco3/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out build/eco4
file mkdir $out

set eco eco4
source flow/eco_common.tcl

# The net nearest a point that carries a signal, among those that buffers and pairs of inverters drive
# from the given net. The pin's own net is left to its input buffer.
proc nearest_copy {net x y} {
    set best ""
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue candidate inversions]
        set driver [driver_of $candidate]
        if {$driver ne "" && $inversions % 2 == 0} {
            lassign [$driver getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
        }
        foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?inv_} $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
            } elseif {[regexp {__(buf|clkbuf)_} $master]} {
                lappend queue [[$inst findITerm X] getNet] $inversions
            }
        }
    }
    if {$best eq ""} { error "$::eco: no buffered copy of [$net getName]" }
    puts [format "$::eco: %s for %s, driven %.0f um from the anchor" [[lindex $best 1] getName] [$net getName] \
        [expr {[lindex $best 0] / double($::dbu)}]]
    return [lindex $best 1]
}

# SOURCES
set word_open [$block findInst spare_4_sdfrtp_0]
if {[[$word_open findITerm Q] getNet] ne [$block findNet eco3_word_open]} {
    error "eco4: spare_4_sdfrtp_0 does not hold word_open"
}
set fifo_reset [net_of $word_open RESET_B]
set pin_net [[$block findBTerm tuner_rst_n] getNet]
set mode_net [[$block findBTerm scan_mode] getNet]
set shift_net [[$block findBTerm scan_en] getNet]

# The input buffer of tuner_rst_n stands at the west edge, and the synchronizer goes to the spares
# nearest it, so that the pin's net grows by a few microns.
set input_buffer ""
foreach iterm [$pin_net getITerms] {
    if {[$iterm isInputSignal]} { set input_buffer [$iterm getInst] }
}
if {$input_buffer eq ""} { error "eco4: tuner_rst_n drives no cell" }
lassign [$input_buffer getLocation] x y
set first [take sdfrtp $x $y]
set second [take sdfrtp $x $y]
set bypass [take mux2 $x $y]
set clear [take and2 $x $y]
set pin_reset [nearest_copy $pin_net $x $y]
set mode [nearest_copy $mode_net $x $y]
set shift [nearest_copy $shift_net $x $y]

# PIN RELEASE SYNCHRONIZER
# Both flops join the chain behind word_open, and the first takes the HI output of its island's tie
# cell, which is then a used spare. Their clock is a branch of the input of word_open's tuner_clk leaf, which the level above drives
# from 160 um away, through a spare buffer of their island in the place of a leaf buffer. 300 um more
# wire on word_open's leaf gave its pins 198 ps of slew at tt, against a limit of 150 ps, and a branch
# from the root's net through two spare buffers arrived 0.47 ns early at ss.
set released [join_behind $first eco4_pin_release_first $word_open $word_open $word_open]
move_pin [$first findITerm RESET_B] $pin_reset
regexp {^spare_(\d+)_} [$first getName] -> island
set tie [$block findInst spare_${island}_tie_0]
set high [new_net eco4_pin_release_high]
[$tie findITerm HI] connect $high
move_pin [$first findITerm D] $high
lappend used [$tie getName]

set released [join_behind $second eco4_pin_release $word_open $first $first]
move_pin [$second findITerm D] [net_of $first Q]

# word_open's flop is single strength and already drives the monitor 400 um away, so a spare buffer
# beside it takes the chain out to the first flop. Both flops shift with the nearest copy of scan_en,
# because word_open's own scan enable reached 0.85 ns of slew at ss with them on it.
move_pin [$first findITerm SCE] $shift
move_pin [$second findITerm SCE] $shift

set leaf_buffer [driver_of [net_of $word_open CLK]]
lassign [$first getLocation] x y
set repeater [take buf $x $y]
move_pin [$repeater findITerm A] [net_of $leaf_buffer A]
set branch [new_net eco4_pin_release_clock]
[$repeater findITerm X] connect $branch
move_pin [$first findITerm CLK] $branch
move_pin [$second findITerm CLK] $branch

lassign [$word_open getLocation] x y
set link [take buf $x $y]
move_pin [$link findITerm A] [net_of $word_open Q]
set chain [new_net eco4_pin_release_chain]
[$link findITerm X] connect $chain
move_pin [$first findITerm SCD] $chain

# In scan_mode the release is the pin itself, as in every other reset synchronizer.
move_pin [$bypass findITerm A0] $released
move_pin [$bypass findITerm A1] $pin_reset
move_pin [$bypass findITerm S] $mode
set pin_release [new_net eco4_pin_release_bypassed]
[$bypass findITerm X] connect $pin_release

# WORD OPEN RESET
# The gate stands 230 um from word_open, and a spare buffer beside it drives the way.
move_pin [$clear findITerm A] $fifo_reset
move_pin [$clear findITerm B] $pin_release
set gated [new_net eco4_open_reset_gated]
[$clear findITerm X] connect $gated
lassign [$clear getLocation] x y
set driver [take buf $x $y]
move_pin [$driver findITerm A] $gated
set open_reset [new_net eco4_open_reset]
[$driver findITerm X] connect $open_reset
move_pin [$word_open findITerm RESET_B] $open_reset

# REVISION 0x04
# Bits 0 and 1 move from HI to LO, bit 2 from LO to HI.
move_revision_bit 0 HI LO
move_revision_bit 1 HI LO
move_revision_bit 2 LO HI

# The synchronizer's flops, first then second, which the constraints and the checks name
set file [open $out/pin_release_flops.txt w]
puts $file "[$first getName] [$second getName]"
close $file

finish_eco $out
