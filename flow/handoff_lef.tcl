set folder $::env(HANDOFF_DIR)
read_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/bsm/final.odb"}]

# ABSTRACT
# Every layer in use is blocked over the whole outline. met5 holds only the supply straps, which are
# the block's supply pins, so its blockage goes: a parent joins its own met5 straps to them. The well
# layers go too, since no router reads them.
set bloated $folder/bsm_top_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set file [open $bloated]
set lines [split [read $file] \n]
close $file
file delete $bloated

set kept {li1 met1 met2 met3 met4}
set output {}
set blocked {}
set inside 0
set keep 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
        set keep 1
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $kept}]
        if {$keep} { lappend blocked $layer }
    }
    if {$keep} { lappend output $line }
}
if {[lsort $blocked] ne [lsort $kept]} {
    error "handoff_lef: blockages found on [lsort $blocked], not on all of $kept"
}

set target $folder/bsm_top.lef
set file [open $target w]
puts -nonewline $file [join $output \n]
close $file
puts "handoff_lef: wrote $target with blockages on $blocked"
