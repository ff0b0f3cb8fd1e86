set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CROSSINGS
# Metal4 over a latency SRAM is open only in narrow gaps between its supply
# pins, where the detailed router leaves shorts, so nets cross the SRAMs on
# Metal5 or TopMetal1.
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
}

# EAST PIN CHANNELS
# Every latency SRAM pin reaches the logic north of the SRAMs up its pin
# channel, and over the SRAMs only TopMetal1 runs north to south. With the
# south strips blocked, global route overflowed by 95 there at reductions of
# 0.3 on Metal2 and Metal3 and 0.5 on TopMetal1, and still by 1 at 0.15, 0.15
# and 0.3, which stopped the flow's incremental reroute after power recovery
# (GRT-0116, run top-route-2). The top holds few cells, so the detailed
# router has room for the smaller reductions.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.1

# A residue of overflow, which the detailed router clears, must not stop the
# first global route.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"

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

# TopMetal1 is 1.64 um wide at 1.64 um spacing on a 2.28 um track pitch, so
# a track beside a via is often lost.
set_global_routing_layer_adjustment TopMetal1 0.2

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
