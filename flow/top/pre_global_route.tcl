set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE CAPACITY
source [file join [file dirname [info script]] grt_adjust.tcl]

# A residue of overflow, which the detailed router clears, must not stop the
# first global route, nor the flow's incremental reroutes after it. After
# the registered read select, 33 overflows stayed on Metal5 where the frame
# buffer words cross the SRAMs' edges, and the reroute after power recovery
# stopped on them (GRT-0116, run top-route-5).
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
if {[info commands ::flow_global_route] eq ""} {
    rename ::global_route ::flow_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [::flow_global_route {*}$args]
    }
}

# SOUTH EDGE
# The lane abstract leaves its bottom 3.56 um open, and the die margin below
# the core is free of cells. In run top-route-1 the global router sent nets
# along both, under the lanes, to dodge the east pin channels: one readout
# select wire ran over 5 mm and loaded 1.2 pF. Both strips are blocked for
# signal routing.
set south_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set lane_strip [ord::microns_to_dbu 3.78]
foreach layer_name $south_layers {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "vattern_lane"} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $lane_strip}]
    }
}

# LANE PIN DIODES
# The lane abstract carries no antenna figures, so a net that the top routes
# onto a lane input, and every gate that a lane output drives, gets a diode
# here. The clock pin is left alone to keep its load off the tree.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set gap [ord::microns_to_dbu 1.0]
set count 0

proc add_diode {net x y} {
    upvar block block diode diode count count
    set inst [odb::dbInst_create $block $diode lane_diode_$count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
}

foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "vattern_lane"} continue
    set outline [$lane getBBox]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set pin [$iterm getBBox]

        if {[$iterm getIoType] eq "INPUT"} {
            if {[$pin xMin] - [$outline xMin] < $gap} {
                add_diode $net [expr {[$outline xMin] - $diode_width - $gap}] [$pin yMin]
            } elseif {[$outline xMax] - [$pin xMax] < $gap} {
                add_diode $net [expr {[$outline xMax] + $gap}] [$pin yMin]
            } else {
                add_diode $net [$pin xMin] [expr {[$outline yMax] + $gap}]
            }
            continue
        }

        foreach load [$net getITerms] {
            set gate [$load getInst]
            if {[$load getIoType] ne "INPUT" || [[$gate getMaster] isBlock]} continue
            lassign [$gate getLocation] x y
            add_diode $net [expr {$x + [[$gate getMaster] getWidth]}] $y
        }
    }
}
utl::info FLW 924 "Placed $count antenna diodes at lane pins and at the gates that lanes drive."

global_connect
detailed_placement
check_placement

# REPAIR ON THE GLOBAL ROUTES
# The flow's repair after global routing would legalize new buffers wherever
# the resizer put them, over a lane or in a channel, so each of its repair
# steps is followed by the move into the north band.
source [file join [file dirname [info script]] move_to_band.tcl]
if {[info commands ::flow_repair_design_helper] eq ""} {
    rename ::repair_design_helper ::flow_repair_design_helper
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_design_helper {args} {
        ::flow_repair_design_helper {*}$args
        move_to_band
    }
    proc ::repair_timing_helper {args} {
        ::flow_repair_timing_helper {*}$args
        move_to_band
    }
}

# ANTENNA MARGIN
# The flow's repair on the global routes cleared every antenna fault (123 to
# 0), yet the detailed routes broke the rule on 38 nets, and the flow's
# repair after detailed routing then reran the router from its first pass
# (2276 faults, 40 minutes, run top-route-2). The repair on the global routes
# keeps a margin of 30% for the longer detailed wires.
if {[info commands ::flow_repair_antennas] eq ""} {
    rename ::repair_antennas ::flow_repair_antennas
    proc ::repair_antennas {args} {
        if {"-ratio_margin" ni $args} {
            lappend args -ratio_margin 30
        }
        return [::flow_repair_antennas {*}$args]
    }
}
