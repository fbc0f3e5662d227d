source flow/setup.tcl
set eco_dir $::env(ECO_DIR)
read_layout_views
read_def $eco_dir/scratch.def
set_layout_rules
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Every other net is special wiring here, so the router sees it as fixed and routes the changed nets
# alone, on met1 to met4 as the rest of the block.
set_global_routing_layer_adjustment met1-met2 0.1
global_route -allow_congestion -congestion_report_file $eco_dir/congestion.rpt
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $eco_dir/route_drc.rpt -verbose 1
check_antennas -report_file $eco_dir/antennas.rpt
write_def $eco_dir/routed_scratch.def
