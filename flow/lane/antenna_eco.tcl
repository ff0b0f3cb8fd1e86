# ROUTED ANTENNA ECO
# Diodes beside the SRAM pins of flow/lane/antenna_pins.txt on the routed
# lane (flow/common/antenna_diodes.tcl): fillers out, every placed cell
# locked, the diodes legalized, the wires of their nets destroyed, incremental
# global and detailed routing, fillers back.
#
# Environment: ANTENNA_IN (routed database with fillers), ANTENNA_OUT,
# ANTENNA_PINS, FILL_CELLS.
read_db $::env(ANTENNA_IN)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source [file join [file dirname [info script]] .. common fastroute.tcl]
source [file join [file dirname [info script]] .. common antenna_diodes.tcl]

set block [ord::get_db_block]
source [file join [file dirname [info script]] .. common decaps.tcl]
set decaps [decaps::save]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
set nets [place_listed_diodes $::env(ANTENNA_PINS) antenna_eco]
global_connect
detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
decaps::restore $decaps
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter 64 -verbose 1 -output_drc [file rootname $::env(ANTENNA_OUT)]_drc.rpt
check_antennas -report_file [file rootname $::env(ANTENNA_OUT)]_antennas.log
source [file join [file dirname [info script]] .. common fill.tcl]
fill_gaps $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ANTENNA_OUT)
