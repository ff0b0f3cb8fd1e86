# Nothing can be placed or routed over a lane, so a repair cell found over a
# lane or a channel goes into the north band at the same x, as at placement.
# Tie and antenna cells stay beside the lane pins that they serve.
proc move_to_band {} {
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

    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
        if {[string match sg13g2_tie* [$master getName]]} continue
        if {[string match sg13g2_antenna* [$master getName]]} continue
        lassign [$inst getLocation] x y
        if {$x >= $west && $x < $east && $y >= $bottom && $y < $top} {
            $inst setLocation $x $band_y
            incr moved
        }
    }
    utl::info FLW 920 "Moved $moved cells from over the lanes and channels into the north band."
}
