source flow/setup.tcl
read_layout_views
read_def build/eco2/final.def
write_db build/eco2/final.odb
write_verilog build/eco2/final.v
