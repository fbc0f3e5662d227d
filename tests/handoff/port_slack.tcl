# PORT GROUPS
# The ports with budgets in each mode. The reset pins are left out: they are asynchronous, and the
# block bounds their paths inside by its own limit, which a timing model cannot carry.
set port_groups {
    func {
        tuner_in {from {tuner_i tuner_q tuner_sync}}
        host_in {from {host_in_data* host_in_valid host_out_ready}}
        host_out {to {host_out_data* host_out_valid host_in_ready}}
        blend_out {to {blend_quality* blend_valid}}
    }
    shift {
        scan_in {from {scan_in*}}
        scan_out {to {scan_out*}}
    }
}

# Worst setup and hold slack of every port, one line each: mode corner group port check slack
proc write_port_slack {mode corner path} {
    set lines {}
    dict for {group spec} [dict get $::port_groups $mode] {
        lassign $spec direction patterns
        set ports [get_ports $patterns]
        if {![llength $ports]} {
            error "port_slack: no port matches $patterns"
        }
        foreach port $ports {
            set name [get_full_name $port]
            foreach check {setup hold} side {max min} {
                set ends [find_timing_paths -$direction $port -path_delay $side -group_path_count 1]
                if {![llength $ends]} {
                    error "port_slack: no $check path $direction $name"
                }
                set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
                lappend lines [format "%s %s %s %s %s %.4f" $mode $corner $group $name $check $worst]
            }
        }
    }
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
    puts "port_slack: [llength $lines] figures in $path"
}
