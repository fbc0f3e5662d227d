# The core is made 300 um shorter than the floorplan drew it.
read_db build/bsm/floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 300000}]]
set core [$block getCoreArea]
puts "shorten_core: core [expr {[$core dx] / 1000.0}] x [expr {[$core dy] / 1000.0}] um"

file mkdir build/checks
write_db build/checks/short_core.odb
