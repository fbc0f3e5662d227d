# CLOCK TREES
# Late arrival at every register and macro clock pin of the domain, with the 5% derate, in ns. Skew is
# the spread of those arrivals within one domain.
set limit(core_clk_insertion) 3.0
set limit(tuner_clk_insertion) 3.5
set limit(audio_clk_insertion) 3.5
set limit(skew) 0.6

# CROSSINGS
# From the first flop's clock pin to the second flop's D, and from the earliest to the latest bit of one
# Gray pointer at its first flops, in ns
set limit(synchronizer_delay) 1.8
set limit(gray_spread) 6.0

# RESETS
# Least recovery and removal slack at an asynchronous reset or set pin, in ns
set limit(recovery) 0.0
set limit(removal) 0.0

# OUTLINE
# Cells and macros of the netlist over the core at the floorplan, before tap cells. The floorplan rounds
# the core to whole rows and sites, which moves the utilization by at most 0.0004 and the aspect ratio
# by at most 0.0011 at this size. The tolerances are a few times that, so any outline that was not sized
# from the netlist at 46% and 1.5:1 fails.
set limit(utilization) 0.46
set limit(utilization_tolerance) 0.001
set limit(aspect) 1.5
set limit(aspect_tolerance) 0.003

# TIGHTER LIMITS FOR SELFTESTS
# CHECK_LIMIT_<name> replaces a limit, but only by a tighter one. Targets and slack floors are raised,
# bounds and tolerances lowered.
set lower_bounds {recovery removal}
foreach variable [lsort [array names ::env CHECK_LIMIT_*]] {
    set name [string range $variable 12 end]
    set value $::env($variable)
    if {![info exists limit($name)] || $name in {utilization aspect} || ![string is double -strict $value]} {
        puts "FAIL limits: $variable=$value names no limit that can be tightened"
        exit 1
    }
    if {$name in $lower_bounds ? $value < $limit($name) : $value > $limit($name)} {
        puts "FAIL limits: $variable=$value is looser than $limit($name)"
        exit 1
    }
    puts "limit $name tightened from $limit($name) to $value"
    set limit($name) $value
}
