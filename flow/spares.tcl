# SPARE ISLANDS
# Sourced by the place stage after global placement. Islands stand on a checkerboard lattice over the
# standard-cell rows, whose Manhattan reach is the lattice pitch, and more islands are added beside any
# register that the lattice leaves out of reach (the port registers of the outer store banks lie under
# the trimmed corners). The placer's positions are used, which legalization moves by a few microns.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_pitch 170.0
set spare_reach 200.0
set spare_target 180.0
set spare_lattice_slack 40.0
set spare_in_gaps 0
set spare_row_width 40.0

set spare_mix {
    sdfrtp sky130_fd_sc_hd__sdfrtp_1 2
    sdfstp sky130_fd_sc_hd__sdfstp_1 1
    nand2 sky130_fd_sc_hd__nand2_1 1
    nor2 sky130_fd_sc_hd__nor2_1 1
    and2 sky130_fd_sc_hd__and2_1 1
    or2 sky130_fd_sc_hd__or2_1 1
    inv sky130_fd_sc_hd__inv_2 1
    a21oi sky130_fd_sc_hd__a21oi_1 1
    o21ai sky130_fd_sc_hd__o21ai_1 1
    mux2 sky130_fd_sc_hd__mux2_1 1
    xor2 sky130_fd_sc_hd__xor2_1 1
    buf sky130_fd_sc_hd__buf_4 2
    dlygate sky130_fd_sc_hd__dlygate4sd3_1 1
    diode sky130_fd_sc_hd__diode_2 1
}

# ROWS AND REGISTERS
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
}
set rows [lsort -real -index 0 $rows]
set row_height [lindex $rows 0 3]

# Islands keep out of the port register strips, and out of the soft blockages that leave the gaps
# between banks to the wires, with 40 um round them. Islands in a gap overflowed global routing there,
# and islands at the mouths of two gaps left two gcell edges over capacity.
set keep_outs {}
foreach region [$block getRegions] {
    if {![string match *port* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        lappend keep_outs [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            { expr {$value / double($dbu)} }]
    }
}
set gap_keep_outs {}
set mouth 40.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend gap_keep_outs [list [expr {[$box xMin] / double($dbu) - $mouth}] [expr {[$box yMin] / double($dbu) - $mouth}] \
        [expr {[$box xMax] / double($dbu) + $mouth}] [expr {[$box yMax] / double($dbu) + $mouth}]]
}

set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Row origin of an island centred near (x, y): a stack of rows around the point, each with room for the
# island's width, clear of the keep-outs. Returns {} where no such rows lie within two rows.
set row_spans {}
foreach row $rows {
    lassign $row row_y row_x0 row_x1
    dict lappend row_spans [format %.2f $row_y] [list $row_x0 $row_x1]
}

proc row_fits {y x0 x1} {
    set key [format %.2f $y]
    if {![dict exists $::row_spans $key]} { return 0 }
    set covered 0
    foreach span [dict get $::row_spans $key] {
        if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} { set covered 1 }
    }
    if {!$covered} { return 0 }
    foreach box [concat $::keep_outs [expr {$::spare_in_gaps ? {} : $::gap_keep_outs}]] {
        lassign $box bx0 by0 bx1 by1
        if {$y + $::row_height > $by0 && $y < $by1 && $x1 > $bx0 && $x0 < $bx1} { return 0 }
    }
    return 1
}

proc island_origin {x y {stack 3} {width 0}} {
    if {$width == 0} { set width $::spare_row_width }
    set x0 [expr {$x - $width / 2.0}]
    set x1 [expr {$x + $width / 2.0}]
    set base [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height - $stack / 2.0) * $::row_height}]
    foreach shift {0 -1 1 -2 2} {
        set row_y [expr {$base + $shift * $::row_height}]
        set fits 1
        for {set k 0} {$k < $stack && $fits} {incr k} {
            set fits [row_fits [expr {$row_y + $k * $::row_height}] $x0 $x1]
        }
        if {$fits} { return [list $x $row_y $width $stack] }
    }
    return {}
}

# The nearest island origin within a Manhattan radius of (x, y), first for a stack of three rows and
# else for a single row, as in the full-width row above the port strip of an outer store bank.
proc nearest_origin {x y limit} {
    for {set radius 0.0} {$radius <= $limit} {set radius [expr {$radius + 5.0}]} {
        set steps [expr {max(1, int($radius / 5.0) * 4)}]
        for {set n 0} {$n < $steps} {incr n} {
            set t [expr {4.0 * $n / $steps}]
            set quarter [expr {int($t)}]
            set f [expr {$t - $quarter}]
            set dx [expr {$radius * [lindex {1 -1 -1 1} $quarter] * (1.0 - $f)}]
            set dy [expr {$radius * [lindex {1 1 -1 -1} $quarter] * $f}]
            if {$quarter % 2} { lassign [list $dy $dx] dx dy }
            set origin [island_origin [expr {$x + $dx}] [expr {$y + $dy}]]
            if {$origin eq ""} {
                set origin [island_origin [expr {$x + $dx}] [expr {$y + $dy}] 1 [expr {3 * $::spare_row_width}]]
            }
            if {$origin ne ""} { return $origin }
        }
    }
    return {}
}

# LATTICE
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set islands {}
for {set j 0} {$core_y0 + ($j - 0.5) * $spare_pitch < $core_y1} {incr j} {
    for {set i 0} {$core_x0 + ($i - 0.5) * $spare_pitch < $core_x1} {incr i} {
        if {($i + $j) % 2} continue
        set x [expr {$core_x0 + $spare_pitch / 2.0 + $i * $spare_pitch}]
        set y [expr {$core_y0 + $spare_pitch / 2.0 + $j * $spare_pitch}]
        set origin [nearest_origin $x $y $spare_lattice_slack]
        if {$origin ne ""} { lappend islands $origin }
    }
}
set lattice_islands [llength $islands]
puts "spares: $lattice_islands islands on the lattice"

# REACH
# A register out of reach gets an island at the nearest row point.
proc reach_of {x y} {
    set best 1e9
    foreach island $::islands {
        lassign $island ix iy width stack
        set distance [expr {abs($ix - $x) + abs($iy + $stack / 2.0 * $::row_height - $y)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

# Of the row points round the farthest register, the one that brings the most registers into reach
# is taken, so that the added islands stay few.
set unreachable {}
for {set round 0} {$round < 60} {incr round} {
    set worst {}
    set outside {}
    foreach register $registers {
        lassign $register name x y
        if {$name in $unreachable} continue
        set distance [reach_of $x $y]
        if {$distance <= $spare_target} continue
        lappend outside [list $x $y]
        if {$worst eq "" || $distance > [lindex $worst 0]} { set worst [list $distance $x $y $name] }
    }
    if {$worst eq ""} break
    lassign $worst distance x y name
    set candidates {}
    foreach radius {0 40 80 120 160} {
        foreach {dx dy} {1 0 -1 0 0 1 0 -1 0.5 0.5 -0.5 0.5 0.5 -0.5 -0.5 -0.5} {
            set origin [nearest_origin [expr {$x + $dx * $radius}] [expr {$y + $dy * $radius}] 20.0]
            if {$origin eq ""} continue
            lassign $origin ox oy width stack
            set cy [expr {$oy + $stack / 2.0 * $row_height}]
            if {abs($ox - $x) + abs($cy - $y) > $spare_target} continue
            set gain 0
            foreach point $outside {
                if {abs($ox - [lindex $point 0]) + abs($cy - [lindex $point 1]) <= $spare_target} { incr gain }
            }
            lappend candidates [list $gain $origin]
        }
    }
    if {![llength $candidates]} {
        set origin [nearest_origin $x $y $spare_target]
        if {$origin eq ""} {
            # A register deep in a gap between banks is reached from inside the gap.
            set spare_in_gaps 1
            set origin [nearest_origin $x $y $spare_target]
            set spare_in_gaps 0
        }
    } else {
        set origin [lindex [lsort -integer -decreasing -index 0 $candidates] 0 1]
    }
    if {$origin eq ""} {
        lappend unreachable $name
        continue
    }
    lappend islands $origin
    puts [format "spares: island %d added for %s at %.0f um" [expr {[llength $islands] - 1}] $name $distance]
    if {[reach_of $x $y] > $spare_target} { lappend unreachable $name }
}
foreach name $unreachable {
    lassign [lsearch -exact -inline -index 0 $registers $name] name x y
    if {[reach_of $x $y] > $spare_reach} { error "spares: no island within reach of $name" }
}

# PRUNING
# Lattice points over empty rows reach no register that another island does not, and are dropped,
# those reaching fewest registers first.
set covers {}
set cover_count [lrepeat [llength $registers] 0]
foreach island $islands {
    lassign $island ix iy width stack
    set cy [expr {$iy + $stack / 2.0 * $row_height}]
    set members {}
    foreach register $registers r [lsearch -all $registers *] {
        if {abs($ix - [lindex $register 1]) + abs($cy - [lindex $register 2]) <= $spare_target} {
            lappend members $r
            lset cover_count $r [expr {[lindex $cover_count $r] + 1}]
        }
    }
    lappend covers $members
}
set order [lsort -integer -index 1 [lmap members $covers k [lsearch -all $covers *] { list $k [llength $members] }]]
set dropped {}
foreach pick $order {
    set k [lindex $pick 0]
    set needed 0
    foreach r [lindex $covers $k] {
        if {[lindex $cover_count $r] < 2} { set needed 1; break }
    }
    if {$needed} continue
    foreach r [lindex $covers $k] { lset cover_count $r [expr {[lindex $cover_count $r] - 1}] }
    lappend dropped $k
}
set kept {}
foreach island $islands k [lsearch -all $islands *] {
    if {$k ni $dropped} { lappend kept $island }
}
set islands $kept
puts "spares: [llength $dropped] islands dropped that no register needed"

# DOUBLE ISLANDS
# The islands nearest the register file and the host read path carry the mix twice.
proc centre_of {pattern} {
    set x 0.0; set y 0.0; set count 0
    foreach register $::registers {
        if {[string match $pattern [lindex $register 0]]} {
            set x [expr {$x + [lindex $register 1]}]
            set y [expr {$y + [lindex $register 2]}]
            incr count
        }
    }
    if {!$count} { error "spares: no register matches $pattern" }
    list [expr {$x / $count}] [expr {$y / $count}]
}
set doubled {}
foreach pattern {u_config.* u_host_tx.*} {
    lassign [centre_of $pattern] x y
    set order [lsort -real -index 1 [lmap island $islands k [lsearch -all $islands *] {
        list $k [expr {abs([lindex $island 0] - $x) + abs([lindex $island 1] - $y)}]
    }]]
    foreach pick [lrange $order 0 1] { lappend doubled [lindex $pick 0] }
}

# CELLS
# Every input is tied low through the island's own tie cell: the flops are held in reset or set with
# clock, data and scan inputs low, and no spare node toggles. Gates are dont_touch, flops are not,
# because a dont_touch flop stops the stock tree builder. Islands are placed fixed after legalization.
set regions {}
foreach region [$block getRegions] {
    if {[$region getName] in {pids tuner}} {
        foreach box [$region getBoundaries] { lappend regions $region $box }
    }
}
set spare_cells {}
set spare_kinds {}
foreach island $islands k [lsearch -all $islands *] {
    lassign $island x y row_width
    set copies [expr {$k in $doubled ? 2 : 1}]
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${k}_tie_0]
    set tie_net [odb::dbNet_create $block spare_${k}_tie_low]
    [$tie findITerm LO] connect $tie_net
    set cells [list $tie]
    foreach {kind master count} $spare_mix {
        for {set n 0} {$n < $count * $copies} {incr n} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${k}_${kind}_$n]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "DIODE"} { $iterm connect $tie_net }
            }
            lappend cells $inst
        }
    }

    set region_here NULL
    foreach {region box} $regions {
        if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
            set region_here $region
        }
    }
    set cursor_x [expr {$x - $row_width / 2.0}]
    set row 0
    foreach inst $cells {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$cursor_x + $width > $x + $row_width / 2.0 && $cursor_x > $x - $row_width / 2.0} {
            set cursor_x [expr {$x - $row_width / 2.0}]
            incr row
        }
        $inst setLocation [expr {round($cursor_x * $dbu)}] [expr {round(($y + $row * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + $width + 0.46}]
        if {$region_here ne "NULL"} { $region_here addInst $inst }
        lappend spare_cells $inst
    }
    lappend spare_kinds [expr {$copies == 2 ? "double" : "single"}]
}
global_connect

set spare_gates [lsearch -all -inline -not -regexp [lmap inst $spare_cells { $inst getName }] {_sdf[rs]tp_}]
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets spare_*_tie_low]
puts [format "spares: %d islands (%d on the lattice, %d doubled), %d cells" [llength $islands] \
    $lattice_islands [llength [lsort -unique $doubled]] [llength $spare_cells]]

# Island list for the spare check, with each island's centre after legalization
proc write_spare_list {file} {
    set centres {}
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> k]} continue
        set box [$inst getBBox]
        dict lappend centres $k [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    set out [open $file w]
    foreach kind $::spare_kinds k [lsearch -all $::spare_kinds *] {
        set x 0.0; set y 0.0; set count 0
        foreach {cx cy} [dict get $centres $k] {
            set x [expr {$x + $cx}]; set y [expr {$y + $cy}]; incr count
        }
        puts $out [format "%d %s %.2f %.2f" $k $kind [expr {$x / $count}] [expr {$y / $count}]]
    }
    close $out
}
