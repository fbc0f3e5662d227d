read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Taps, fill and decaps have no signal pin and no model in the Liberty files the checker reads.
set physical {}
set checked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $checked $name]} continue
    dict set checked $name 1
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        lappend physical $name
    }
}
puts "write_placed: left out [join $physical {, }]"

# SELFTEST FAULT
# PLACED_FAULT=PORT exchanges D and SCD of the scan flop that drives output PORT through buffers and
# inverters, which placement repair may put in. The proof must catch it with scan_en held at 0, and the
# port gives the checker a short trace from reset.
proc port_flop {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "write_placed: no port $port" }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdf* $master]} { return $driver }
        if {![regexp {__(clk)?(buf|inv)_} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    error "write_placed: $port is not driven by a scan flop through buffers and inverters"
}

if {[info exists ::env(PLACED_FAULT)] && $::env(PLACED_FAULT) ne ""} {
    set target [port_flop $::env(PLACED_FAULT)]
    set data [[$target findITerm D] getNet]
    set scan [[$target findITerm SCD] getNet]
    if {$data eq $scan} { error "write_placed: D and SCD of [$target getName] are one net" }
    foreach pin {D SCD} { [$target findITerm $pin] disconnect }
    [$target findITerm D] connect $scan
    [$target findITerm SCD] connect $data
    puts "write_placed: fault at [$target getName], D [$scan getName], SCD [$data getName]"
}

write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
