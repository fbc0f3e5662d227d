# Parasitics of a routed layout, in OpenROAD: the layout comes as DEF (EXTRACT_DEF), the corner's rules
# as min, nom or max (EXTRACT_RC), and the SPEF goes to EXTRACT_SPEF. The flow's own extraction put
# about a tenth less capacitance on the long clock trunks than this one and took vias as resistance-free,
# so that a far trunk end read 0.66 ns at ss where the sign-off timing read 0.78 ns. Each cut layer takes
# the resistance of one cut from the kit's nominal technology LEF.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef build/bsm/views/$sram.lef
}
read_def $::env(EXTRACT_DEF)

set source [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer ""
set cuts {}
foreach line [split [read $source] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        dict set cuts $layer {}
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [dict exists $cuts $layer]} {
        dict set cuts $layer $ohms
    }
}
close $source
foreach name {mcon via via2 via3 via4} {
    if {![dict exists $cuts $name] || [dict get $cuts $name] eq ""} {
        error "extract: no resistance for cut layer $name in the kit's nominal technology LEF"
    }
    [[ord::get_db_tech] findLayer $name] setResistance [dict get $cuts $name]
}
puts "extract: cut resistances $cuts"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(EXTRACT_RC).calibre
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
