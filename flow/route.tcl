source flow/setup.tcl
source flow/modes.tcl
read_stage repair 0
global_connect

read_modes
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM CLOCK PINS
# The tree reaches some SRAM clock pins with long met4 wires, and sign-off's antenna check gives a macro
# pin on met4 no credit for the driver's diffusion. A diode beside each clock pin protects it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master antenna_[string map {. _} [$inst getName]]_$pin]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm DIODE] connect $net
        $net setDoNotTouch $kept
    }
}
global_connect
detailed_placement

# GLOBAL ROUTE
# Every layer keeps its full capacity. With any cut that was tried, the corridor under the twiddle and
# survivor RAMs and the two central gaps of the store row, which carry about 700 nets between the
# channel and the main band, overflowed, and the detours cost up to 1.5 ns of setup.
set_global_routing_layer_adjustment met1-met4 0.0
file delete -force build/bsm/route_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file build/bsm/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack global_route

# REPAIR ON GLOBAL ROUTES
# Nets rerouted after the first round can detour round the crowded places, so a second round repairs
# what they broke. Slew and load keep a wider margin here, because detailed routes run longer still.
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_limits -slew_margin 25 -cap_margin 20
    repair_timing -setup -setup_margin 0.05 -max_utilization 60
    repair_timing -hold -hold_margin 0.15 -max_utilization 60 -max_buffer_percent 10
    detailed_placement
    global_route -end_incremental -congestion_report_file build/bsm/route_congestion.rpt
    estimate_parasitics -global_routing
}
report_corner_slack repair_global_route

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement
estimate_parasitics -global_routing
report_corner_slack groute
report_group_slack groute
write_stage groute

# Detailed routing starts only with setup nearly met.
if {[worst_slack -max] < -0.1} {
    error "route: setup misses by [format %.3f [expr {-[worst_slack -max]}]] ns on global routes"
}

# DECAP
# Each cell's capacitance is the gate area of its two transistors at about 8.2 fF/um2 of thin oxide.
# The 200 pF target is about the charge that the logic switches in one cycle.
analyze_power_grid -net VPWR -source_type STRAPS
insert_decap -target_cap 200 -net VPWR -cells {
    sky130_fd_sc_hd__decap_12 0.055
    sky130_fd_sc_hd__decap_8 0.034
    sky130_fd_sc_hd__decap_6 0.023
    sky130_fd_sc_hd__decap_4 0.012
}
global_connect

# Slow corner with the maximum RC rules, typical with the nominal and fast with the minimum, as sign-off
# does. The typical parasitics serve the clock report alone.
proc extract_corners {stage} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    foreach {corner rc} {ss max tt nom ff min} {
        extract_parasitics -ext_model_file $rules.$rc.calibre
        write_spef build/bsm/${stage}_$corner.spef
    }
    foreach {scene corner} {ss ss ff ff shift_ss ss shift_ff ff} {
        read_spef -corner $scene build/bsm/${stage}_$corner.spef
    }
    report_corner_slack $stage
}

# DETAILED ROUTE
# A route that is still short of clean after an hour is stopped and fails.
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 3600 \
    -output_drc build/bsm/route_drc.rpt -verbose 1
write_stage route

# REPAIR ON EXTRACTED WIRES
# The detailed routes lose up to 0.3 ns of setup and 0.12 ns of hold against the global ones, and a
# few nets in the crowded places detour and break the slew limit. One round of repair and incremental
# routing takes most of it back. Extraction drops the router's patches, which the second route puts
# back.
extract_corners route
global_route -start_incremental
repair_limits -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -max_utilization 60
repair_timing -hold -hold_margin 0.1 -max_utilization 60 -max_buffer_percent 10
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit 3600 \
    -output_drc build/bsm/route_drc.rpt -verbose 1
write_stage route_repair

set file [open build/bsm/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file build/bsm/route_antennas.rpt]
puts "route: $markers router violations, $antennas antenna violations"
if {$markers || $antennas} {
    error "route: $markers router violations and $antennas antenna violations left"
}

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
report_design_area

# FINAL VIEWS
# Written before extraction, which drops the router's patches from the database.
write_db build/bsm/final.odb
write_def build/bsm/final.def
write_verilog build/bsm/final.v
write_abstract_lef -bloat_occupied_layers build/bsm/bsm_top.lef

# REPORT
extract_corners final
report_group_slack final
report_checks -path_delay max -group_path_count 5 > build/bsm/final_paths.rpt
report_checks -path_delay min -group_path_count 5 > build/bsm/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/bsm/final_limits.rpt
