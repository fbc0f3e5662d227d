source flow/setup.tcl
read_stage floorplan

# SUPPLIES
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# Straps are 1.6 um wide on met4 (vertical) and met5 (horizontal), about 41 um apart, and the met5
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 40.48 -offset 20.24
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 40.8 -offset 20.4
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACROS
# The SRAMs bring their supplies up on met4 along both side edges, and the met5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VPWR
check_power_grid -net VGND

write_stage pdn
