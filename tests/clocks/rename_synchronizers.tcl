# Every synchronizer and reset synchronizer flop loses the name by which the checks find it, as a
# flattening netlist writer could do.
read_db build/bsm/cts_trial.odb
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {u_(sync|reset)_} $name]} {
        $inst rename [regsub -all {u_(sync|reset)_} $name {flat_\1_}]
        incr count
    }
}
puts "rename_synchronizers: $count flops renamed"

file mkdir build/checks
write_db build/checks/renamed.odb
