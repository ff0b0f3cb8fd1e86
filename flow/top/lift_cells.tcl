# The resizer strings repeaters on the straight line between driver and load,
# which often runs over a lane. Nothing can be placed or routed there, so a
# cell found over a lane or a channel is lifted into the north band at the
# same x, along the path that the wire must take anyway. Tie cells stay in the
# channels, next to the lane inputs that they hold.
proc lift_cells {} {
    set block [ord::get_db_block]
    set west ""
    foreach lane [$block getInsts] {
        if {[[$lane getMaster] getName] ne "vattern_lane"} continue
        set outline [$lane getBBox]
        if {$west eq "" || [$outline xMin] < $west} {
            set west [$outline xMin]
        }
        if {![info exists east] || [$outline xMax] > $east} {
            set east [$outline xMax]
        }
        set bottom [$outline yMin]
        set top [$outline yMax]
    }
    set band_y [expr {$top + [ord::microns_to_dbu 4.0]}]

    set lifted 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
        if {[string match sg13g2_tie* [$master getName]]} continue
        lassign [$inst getLocation] x y
        if {$x >= $west && $x < $east && $y >= $bottom && $y < $top} {
            $inst setLocation $x $band_y
            incr lifted
        }
    }
    puts "Lifted $lifted cells from over the lanes and channels into the north band"
}

# Setup repair runs between two lifts, so that it sees the repeaters where
# they will stay and its own new buffers are lifted too.
lift_cells
source [file join [file dirname [info script]] .. common repair_setup.tcl]
lift_cells
