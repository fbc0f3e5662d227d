source flow/setup.tcl
read_layout_views
read_verilog build/bsm/synth/synth.v
link_design bsm_top
read_sdc constraints/bsm_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# OUTLINE
# Standard cells and macros fill 46% of a core that is 1.5 times as wide as it is tall.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.46
set aspect 1.5
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.46
set row_height 2.72
set sized_sites [expr {sqrt($core_area * $aspect) / $site_width}]

# The core is held at release 1.1's 6,794 sites by 766 rows. The clock gates of release 1.2 add enough
# area that 46% would round to 6,795 sites, and that die is over the die area goal.
set core_sites 6794
set core_rows 766
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "floorplan: 46%% gives %.2f sites, held at %d sites by %d rows" $sized_sites $core_sites $core_rows]

# The margin is a whole number of sites and rows, so that rows and tracks share the die origin.
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.5f" \
    $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
set_layout_rules

# MACROS
proc find_macro {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros found for $name"
    }
    return [lindex $found 0]
}

# A macro's top edge sits 0.8 um above a multiple of 6.9 um, where the router reaches the SRAM pins cleanly.
proc align_top {top} {
    expr {ceil(($top - 0.8) / 6.9) * 6.9 + 0.8}
}

proc put_macro {name x y orientation} {
    set inst [find_macro $name]
    set x [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return $inst
}

set bank_width 683.1
set bank_height 416.54
set ram_width 479.78
set ram_height 397.5
set core_center [expr {($core_x0 + $core_x1) / 2}]

# Nearly all traffic between the channel and the main band passes the central gap of each row, so the
# outer gaps are kept narrow and the central gap takes the rest of the width. The east gap carries the
# PIDS results and the blend path and is kept wider than the west one. The outer banks stand 15 um in
# from the core edge, one site over the 14 um that the floorplan check asks for.
set edge_space 15.0
set west_gap 61.0
set east_gap 100.0
set central_gap [expr {$core_width - 2 * $edge_space - 4 * $bank_width - $west_gap - $east_gap}]
if {$central_gap < $east_gap} {
    error "floorplan: central gap $central_gap um, narrower than the east gap"
}
set bank_x [list [expr {$core_x0 + $edge_space}]]
foreach gap [list $west_gap $central_gap $east_gap] {
    lappend bank_x [expr {[lindex $bank_x end] + $bank_width + $gap}]
}

# The south band holds the clock root, the reset synchronizers and the host boundary registers, which
# need far less than its width. The channel gets the height instead, because all the horizontal
# traffic between the FFT, the mixer and the ring runs through it.
set south_band 130.0
set channel 250.0

# The twiddle and survivor RAMs stand 220 um above the store row, which leaves a corridor for the store
# port A registers, the tracker, the quality unit and the PIDS decoder.
set main_gap 220.0

set ring_top [align_top [expr {$core_y0 + $south_band + $bank_height}]]
set ring_y [expr {$ring_top - $bank_height}]
set store_top [align_top [expr {$ring_top + $channel + $bank_height}]]
set store_y [expr {$store_top - $bank_height}]

# Port 0 of the ring and port 1 of the store face the channel, and every clock pin faces the centre line.
set macros {}
for {set bank 0} {$bank < 4} {incr bank} {
    set orientation [expr {$bank < 2 ? "R180" : "MX"}]
    lappend macros [put_macro u_ring_bank$bank [lindex $bank_x $bank] $ring_y $orientation]
    lappend macros [put_macro u_store_bank$bank [lindex $bank_x $bank] $store_y $orientation]
}

set ram_top [align_top [expr {$store_top + $main_gap + $ram_height}]]
set ram_y [expr {$ram_top - $ram_height}]
set twiddle_x [expr {$core_center - $ram_width / 2}]
lappend macros [put_macro u_twiddle_ram $twiddle_x $ram_y R0]

# The survivor RAM is mirrored, which brings its clk1 to within 30 um of the trimmed rows, where a port
# gate can stand, and takes its port 0 pins away from the foot of the gap between the two RAMs. Unmirrored,
# as in release 1.1, global routing overflowed at that foot and detoured nets of 100 um by 2 mm.
lappend macros [put_macro u_survivor_ram [expr {$twiddle_x + $ram_width + 100.0}] $ram_y MY]

# ROW TRIM
# Every core_clk sink lies within 2.2 mm of the clock pin (Manhattan distance), which keeps the tree's
# insertion delay within its budget. Rows of the main band are cut back to that distance, less 10 um for
# the width of a cell, so that its north-west and north-east corners hold no cells. The rows of a 40 um
# strip along the store row keep the full width, because port 0 of the outer banks lies under those
# corners and its registers must stand beside its pins.
set reach 2200.0
set port_strip 40.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_top [um [$box yMax]]
    if {$row_top <= $store_top + $port_strip} continue
    set half_width [expr {floor(($reach - $row_top - 10.0) / $site_width) * $site_width}]
    set row_x0 [um [$box xMin]]
    set x0 [expr {max($row_x0, $row_x0 + ceil(($core_center - $half_width - $row_x0) / $site_width) * $site_width)}]
    set x1 [expr {min([um [$box xMax]], $row_x0 + floor(($core_center + $half_width - $row_x0) / $site_width) * $site_width)}]
    if {$x0 == [um [$box xMin]] && $x1 == [um [$box xMax]]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {int(round(($x1 - $x0) / $site_width))}]
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [dbu $x0] $y $orient HORIZONTAL $sites [dbu $site_width]
    }
}

# KEEP-OUTS
# A 5 um halo without rows around every macro
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Soft blockages fill the gaps between banks, each half from its own mouth and 30 um out into the band
# beside it, so that the placer leaves the gaps to the wires that cross the rows.
set gap_depth [expr {$bank_height / 2}]
set mouth_out 30.0
foreach row_y [list $ring_y $store_y] {
    for {set bank 0} {$bank < 3} {incr bank} {
        set x0 [expr {[lindex $bank_x $bank] + $bank_width + $halo}]
        set x1 [expr {[lindex $bank_x [expr {$bank + 1}]] - $halo}]
        set top [expr {$row_y + $bank_height}]
        foreach {y0 y1} [list [expr {$row_y - $mouth_out}] [expr {$row_y + $gap_depth}] \
                             [expr {$top - $gap_depth}] [expr {$top + $mouth_out}]] {
            set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
            $blockage setSoft
        }
    }
}

# PORT REGIONS
# The registers at each SRAM port that the logic uses stand in a 30 um strip along that port's edge:
# store port 0 above the store row, store port 1 below it and ring port 0 above the ring row. Left to
# the placer, the registers of the outer banks gathered near the centre, 300 to 1,000 um from their
# pins, so the pin nets ran along the rows and port 0 of the outer store banks drove up to 75 fF.
set port_depth 30.0
for {set bank 0} {$bank < 4} {incr bank} {
    set x0 [lindex $bank_x $bank]
    set x1 [expr {$x0 + $bank_width}]
    foreach {name y0} [list store_port0_$bank [expr {$store_top + $halo}] \
                            store_port1_$bank [expr {$store_y - $halo - $port_depth}] \
                            ring_port0_$bank [expr {$ring_top + $halo}]] {
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu [expr {$y0 + $port_depth}]]
    }
}

# PIDS REGION
# The PIDS decoder stays whole in the main band east of the twiddle RAM, beside the survivor RAM and
# above the port strip. Left free, the placer split it across the store row in some runs, and the
# 300 nets of its Viterbi decoder then filled the east gap. The region holds its registers and the
# gates whose connections lead mostly to it, found in rounds outward from the named registers of every
# unit.
set region [odb::dbRegion_create $block pids]
odb::dbBox_create $region [dbu [expr {$twiddle_x + $ram_width + $halo}]] [dbu [expr {$store_top + $port_strip}]] \
    [dbu $core_x1] [dbu $core_y1]

# TUNER REGION
# The tuner domain's registers, the sample FIFO's storage and write side among them, stand at the west
# end of the channel, beside the tuner pins and the tuner clock mux. Left free, the placer drew them
# 2.4 mm east after the FIFO's read side, so the tuner tree ran across the die: 2.5 ns of insertion in
# func, and 3.9 ns in shift, where scan_clk first runs from the south edge to the mux. The FIFO's read
# side belongs to core_clk and stays free, because the west end lies beyond the core tree's reach.
set tuner_width 300.0
set tuner_margin 10.0
set tuner_region [odb::dbRegion_create $block tuner]
odb::dbBox_create $tuner_region [dbu $core_x0] [dbu [expr {$ring_top + $halo + $port_depth + $tuner_margin}]] \
    [dbu [expr {$core_x0 + $tuner_width}]] [dbu [expr {$store_y - $halo - $port_depth - $tuner_margin}]]
fill_regions

set neighbours {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 30} continue
    set insts [lmap iterm [$net getITerms] { $iterm getInst }]
    foreach inst $insts {
        dict lappend neighbours $inst {*}[lsearch -all -inline -not -exact $insts $inst]
    }
}
set unit {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z_]+)} [$inst getName] -> name]} { dict set unit $inst $name }
}
for {set round 0} {$round < 6} {incr round} {
    set found {}
    dict for {inst others} $neighbours {
        if {[dict exists $unit $inst]} continue
        set votes {}
        foreach other $others {
            if {[dict exists $unit $other]} { dict incr votes [dict get $unit $other] }
        }
        if {[dict size $votes]} {
            dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    set unit [dict merge $unit $found]
}
set gates {pids 0 tuner 0}
dict for {inst kind} $unit {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {$kind eq "u_pids"} {
        $region addInst $inst
        dict incr gates pids
    } elseif {$kind eq "u_tuner_rx"} {
        $tuner_region addInst $inst
        dict incr gates tuner
    }
}
puts "floorplan: pids region, [dict get $gates pids] gates; tuner region, [dict get $gates tuner] gates"

# PINS
# Every signal pin keeps release 1.1's layer and shape, read from the pin table and set as a database
# shape. The pin placer is not used: it follows the netlist, and it rounds pin sizes, which put some of
# release 1.2's trial pins 3 nm outside the die.
set tech [[ord::get_db] getTech]
set table [open flow/pins.txt]
set placed 0
foreach line [split [read $table] \n] {
    if {[regexp {^# units (\d+) per um} $line -> units] && $units != $dbu} {
        error "floorplan: the pin table has $units units a micron, the database $dbu"
    }
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name direction layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} {
        error "floorplan: pin $name $direction of the table is no such port"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    incr placed
}
close $table
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} {
        error "floorplan: port [$bterm getName] is not in the pin table"
    }
}
puts "floorplan: $placed pins from the pin table"

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo

# CLOCK ROOTS
# Each clock pin gets a port buffer, and each test clock mux stands next to its functional clock pin, so
# that the tree starts at the pin.
proc overlapping {inst} {
    set box [$inst getBBox]
    foreach other [$::block getInsts] {
        if {$other eq $inst || ![$other isPlaced] || [[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
            [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            return $other
        }
    }
    return ""
}

proc place_beside_pin {inst port} {
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {min(max($x, $::core_x0 + 10.0), $::core_x1 - 40.0)}]
    set y [expr {min(max($y, $::core_y0 + 10.0), $::core_y1 - 20.0)}]
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box yMin]] <= $y && $y < [um [$row_box yMax]] && [um [$row_box xMin]] <= $x && $x < [um [$row_box xMax]]} {
            set x [expr {[um [$row_box xMin]] + floor(($x - [um [$row_box xMin]]) / $::site_width) * $::site_width}]
            $inst setOrient [$row getOrient]
            $inst setLocation [dbu $x] [$row_box yMin]
            while {[set blocking [overlapping $inst]] ne ""} {
                $inst setLocation [[$blocking getBBox] xMax] [$row_box yMin]
            }
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "floorplan: no row beside $port"
}

foreach port {core_clk tuner_clk audio_clk scan_clk} {
    set buffer [insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -buffer_name ${port}_port -net_name ${port}_buffered]
    set buffer [$block findInst [get_full_name $buffer]]
    place_beside_pin $buffer $port
    if {$port eq "scan_clk"} continue
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        place_beside_pin [$iterm getInst] $port
        if {$port eq "core_clk"} { set core_mux [$iterm getInst] }
    }
}

# SRAM PORT GATES
# Each SRAM port gate stands beside the macro clock pin that it drives, among the registers of its
# port, and hangs on a trunk of the tree in the place of a leaf. The wrappers clock an unused port B
# from port A's gate, but clk0 and clk1 stand at opposite corners, 820 to 1,030 um apart, and one gate
# driving both would see a 1.0 ns edge at ss. Port A's gate is therefore cloned, on the same enable,
# beside each such clk1. A clk1 with no row within 100 um would have its clone in the root slot, at the
# head of a branch of its own.
proc nearest_row_point {x y} {
    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [um [$box xMin]]), [um [$box xMax]] - 10.0)}]
        set row_y [expr {min(max($y, [um [$box yMin]]), [um [$box yMax]])}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $row $row_x]
        }
    }
    return [lrange $best 1 end]
}

proc place_beside {inst x y} {
    lassign [nearest_row_point $x $y] row x
    set row_box [$row getBBox]
    set x [expr {[um [$row_box xMin]] + floor(($x - [um [$row_box xMin]]) / $::site_width) * $::site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $x] [$row_box yMin]
    while {[set blocking [overlapping $inst]] ne ""} {
        $inst setLocation [[$blocking getBBox] xMax] [$row_box yMin]
    }

    # At the end of a row the cell goes the other way.
    if {[[$inst getBBox] xMax] > [$row_box xMax]} {
        $inst setLocation [expr {[$row_box xMax] - [[$inst getMaster] getWidth]}] [$row_box yMin]
        while {[set blocking [overlapping $inst]] ne ""} {
            $inst setLocation [expr {[[$blocking getBBox] xMin] - [[$inst getMaster] getWidth]}] [$row_box yMin]
        }
    }
    $inst setPlacementStatus FIRM
}

proc clone_gate {gate name} {
    set clone [odb::dbInst_create $::block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $::block ${name}_gclk]
    [$clone findITerm GCLK] connect $net
    return $clone
}

set port_gates 0
set clones 0
foreach macro $macros {
    foreach pin {clk0 clk1} {
        set iterm [$macro findITerm $pin]
        set gate {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal] && [string match *dlclkp* [[[$load getInst] getMaster] getName]]} {
                set gate [$load getInst]
            }
        }
        if {$gate eq ""} {
            error "floorplan: [$macro getName]/$pin is not driven by a clock gate"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {[$gate isPlaced]} {
            set gate [clone_gate $gate [$gate getName]_$pin]
            $iterm disconnect
            $iterm connect [[$gate findITerm GCLK] getNet]
            incr clones
        }
        lassign [nearest_row_point [um $pin_x] [um $pin_y]] row row_x
        set row_box [$row getBBox]
        set row_y [expr {min(max([um $pin_y], [um [$row_box yMin]]), [um [$row_box yMax]])}]
        if {abs($row_x - [um $pin_x]) + abs($row_y - [um $pin_y]) > 100.0} {
            place_beside_pin $gate core_clk
        } else {
            place_beside $gate [um $pin_x] [um $pin_y]
            incr port_gates
        }
    }
}
puts "floorplan: $port_gates clock gates beside their macro clock pins, $clones of them clones of port A's"

# The other core clock gates head their own branches of the tree, so they stand beside the core mux.
# A soft blockage keeps room around them for the root, hub and trunk cells of the tree.
foreach iterm [[[$core_mux findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]] && ![$inst isPlaced]} { place_beside_pin $inst core_clk }
}
set root_width 160.0
set root_height 50.0
set blockage [odb::dbBlockage_create $block [dbu [expr {$core_center - $root_width / 2}]] [dbu $core_y0] \
    [dbu [expr {$core_center + $root_width / 2}]] [dbu [expr {$core_y0 + $root_height}]]]
$blockage setSoft

write_stage floorplan
