source flow/setup.tcl
set eco_dir $::env(ECO_DIR)
read_layout_views
read_def $eco_dir/final.def
write_db $eco_dir/final.odb
write_verilog $eco_dir/final.v
