# One signal net gets a routed wire, so that the database counts as routed and has no parasitics of its
# own beside it.
read_db build/bsm/cts_trial.odb
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer met2]

set net {}
foreach candidate [$block getNets] {
    if {[$candidate getSigType] eq "SIGNAL" && [llength [$candidate getITerms]] >= 2} {
        set net $candidate
        break
    }
}
lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 1380}]
$encoder end
puts "route_one_net: [$net getName] has a wire on met2"

file mkdir build/checks
write_db build/checks/routed.odb
