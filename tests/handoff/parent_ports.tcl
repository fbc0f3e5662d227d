set mode $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)
set out $::env(PORTS_OUT)

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PORTS_LEF)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PORTS_LIBERTY)
read_verilog tests/handoff/bsm_parent.v
link_design bsm_parent

# LEF
# The abstract must carry the outline of the DEF, every pin of the model at the edge, VPWR and VGND
# on met5, and blockages over the whole outline on met1 to met4 with none on met5.
set failures {}
set master [[ord::get_db] findMaster bsm_top]
if {$master eq "NULL"} {
    error "parent: no bsm_top in the LEF"
}
set width [$master getWidth]
set height [$master getHeight]

set def [open $::env(PORTS_DEF)]
set die {}
while {[gets $def line] >= 0} {
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        break
    }
}
close $def
if {![llength $die]} {
    error "parent: no DIEAREA in $::env(PORTS_DEF)"
}
if {$die ne [list $width $height]} {
    lappend failures "LEF outline $width x $height, DEF die [join $die { x }] (database units)"
}

proc boxes {shapes} {
    lmap box $shapes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
}

set cell [get_lib_cells */bsm_top]
if {[llength $cell] != 1} {
    error "parent: the model holds no single bsm_top cell"
}
set model_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
    dict set model_pins [get_full_name $pin] [get_property $pin direction]
}

set supplies {}
foreach term [$master getMTerms] {
    set name [$term getName]
    set shapes [concat {*}[lmap mpin [$term getMPins] { boxes [$mpin getGeometry] }]]
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
        dict set supplies $name $type
        if {![llength [lsearch -all -index 0 $shapes met5]]} {
            lappend failures "supply pin $name has no shape on met5"
        }
        continue
    }
    if {![dict exists $model_pins $name]} {
        lappend failures "LEF pin $name is not in the model"
        continue
    }
    set direction [string tolower [$term getIoType]]
    if {$direction ne [dict get $model_pins $name]} {
        lappend failures "pin $name is $direction in the LEF and [dict get $model_pins $name] in the model"
    }
    dict unset model_pins $name
    set edge 0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 <= 0 || $y0 <= 0 || $x1 >= $width || $y1 >= $height} { set edge 1 }
    }
    if {!$edge} {
        lappend failures "pin $name has no shape at the edge"
    }
}
if {[dict size $model_pins]} {
    lappend failures "model pins without a LEF pin: [dict keys $model_pins]"
}
if {$supplies ne {VPWR POWER VGND GROUND} && $supplies ne {VGND GROUND VPWR POWER}} {
    lappend failures "supply pins $supplies, VPWR (power) and VGND (ground) wanted"
}

set covered {}
foreach shape [boxes [$master getObstructions]] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq "met5"} {
        lappend failures "blockage on met5, the layer of the supply pins"
    }
    if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} { lappend covered $layer }
}
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $covered} {
        lappend failures "no blockage over the whole outline on $layer"
    }
}
foreach failure $failures {
    puts "parent: FAIL $failure"
}
if {[llength $failures]} {
    error "parent: $::env(PORTS_LEF) is not fit for a parent"
}
puts "parent: LEF holds [expr {[llength [$master getMTerms]] - 2}] signal pins, VPWR and VGND on met5, blockages on $covered"

# PARENT CONSTRAINTS
# The parent takes the clocks, boundary, derates and port budgets of the handed-off constraints.
# Exceptions and derates on the block's own cells stay inside the model. The model's setup and hold
# figures hold the block's derates, but its clock-to-output arcs are nominal and take the parent's
# cell derate. Some timers leave a design-wide derate off a model's instance, so the parent names it.
set source [open $::env(PORTS_SDC)]
set lines [split [read $source] \n]
close $source
set kept {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    while {[string match {*\\} $line] && $index + 1 < [llength $lines]} {
        incr index
        append line \n [lindex $lines $index]
    }
    set command [lindex [regexp -inline {^\s*(\S*)} $line] 1]
    switch -glob -- $command {
        "" - "#*" -
        create_clock - set_clock_uncertainty - set_case_analysis - set_driving_cell - set_load -
        set_max_transition - set_input_delay - set_output_delay {
            lappend kept $line
        }
        set_max_delay - set_false_path {}
        set_timing_derate {
            if {[regexp {^\s*set_timing_derate(\s+(-[a-z_]+|[0-9.]+))+\s*$} $line]} {
                lappend kept $line
                if {[string match {*-cell_delay*} $line]} { lappend kept "$line \[get_cells u_bsm\]" }
            }
        }
        set {
            if {[regexp {^\s*set\s+\S+\s+\[get_ports\s} $line]} {
                lappend kept $line
            } elseif {![regexp {^\s*set\s+\S+\s+\[get_(cells|pins|lib_cells)\s} $line]} {
                error "parent: line not understood in the handed-off constraints: $line"
            }
        }
        default {
            error "parent: line not understood in the handed-off constraints: $line"
        }
    }
}
set parent_sdc [file rootname $out].sdc
set file [open $parent_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $parent_sdc
set_propagated_clock [all_clocks]

source tests/handoff/port_slack.tcl
write_port_slack $mode $corner $out
