source flow/setup.tcl
read_layout_views
read_def build/eco2/scratch.def
set_layout_rules
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Every other net is special wiring here, so the router sees it as fixed and routes the changed nets
# alone, on met1 to met4 as the rest of the block.
set_global_routing_layer_adjustment met1-met2 0.1
global_route -allow_congestion -congestion_report_file build/eco2/congestion.rpt
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc build/eco2/route_drc.rpt -verbose 1
check_antennas -report_file build/eco2/antennas.rpt
write_def build/eco2/routed_scratch.def
