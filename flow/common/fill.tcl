# FILL AFTER AN ECO
# filler_placement reuses the legalizer's cells from its last run, which do
# not hold the decaps put back since, and then fills over them. A second
# legalization of the legal layout reads the cells again. No cell may move,
# since the wires are routed.
proc fill_gaps {masters} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
            incr moved
        }
    }
    if {$moved} {
        utl::error FLW 963 "The legalization before the fill moved $moved cells."
    }
    filler_placement $masters
}
