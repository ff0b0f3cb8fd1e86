# DECAP CELLS
# Decaps fill every gap of four sites or more before detailed routing, so
# that the router sees their Metal1. Placed after routing, they break Metal1
# spacing (M1.b) on this kit. They are fixed, so that the router's antenna
# diodes and any later legalization work around them. Fill cells take what is
# left after routing.
namespace eval decaps {
    variable masters {sg13g2_decap_8 sg13g2_decap_4}
    variable rest {sg13g2_fill_2 sg13g2_fill_1}
}

proc decaps::report {label} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_decap* [$master getName]]} continue
        incr count
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    utl::info FLW 961 [format "Decaps %s: %d cells, %.0f um2." $label $count $area]
    return $count
}

# filler_placement must close every gap, so the odd sites take fill cells,
# which are taken out again. Those gaps of one to three sites stay free for
# the router's antenna diodes and get their fill after routing.
proc decaps::place {} {
    variable masters
    variable rest
    filler_placement -prefix DECAP_ [concat $masters $rest]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_decap* $name]} {
            $inst setPlacementStatus FIRM
        } elseif {$name in $rest && [string match DECAP_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    global_connect
    report placed
}

# ECO
# remove_fillers takes the decaps too. The ECO saves them first and, once its
# own cells are legal, puts each back where its sites are still free. Those
# places carried decaps during the first detailed route, so no signal wire
# runs on their Metal1.
proc decaps::save {} {
    set saved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_decap* [$master getName]]} continue
        lappend saved [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $saved
}

proc decaps::restore {saved} {
    set block [ord::get_db_block]

    # OCCUPIED SITES BY ROW
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    dict for {y spans} $occupied {
        dict set occupied $y [lsort -integer -index 0 $spans]
    }

    set restored 0
    foreach entry $saved {
        lassign $entry name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $occupied $y]} {
            set spans [dict get $occupied $y]
            set index [lsearch -bisect -integer -index 0 $spans $right]
            for {set k $index} {$k >= 0} {incr k -1} {
                lassign [lindex $spans $k] start end
                # Legal cells do not overlap, so the first span to the left ends the search.
                if {$end <= $x} break
                if {$start < $right} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr restored
    }
    global_connect
    utl::info FLW 962 "Decaps: $restored of [llength $saved] put back after the ECO."
}
