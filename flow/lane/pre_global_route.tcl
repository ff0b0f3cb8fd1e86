set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CROSSINGS
# Metal4 over an SRAM is open only in narrow gaps between its supply pins,
# where the detailed router leaves shorts. The global router is kept off it,
# so that nets cross an SRAM on TopMetal1 or pass it in the side channels.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
}

# TopMetal1 is 1.64 um wide at 1.64 um spacing on a 2.28 um track pitch, so
# only every other track takes a wire beside a via.
set_global_routing_layer_adjustment TopMetal1 0.5

# PORT DIODES
# The top sees the lane through an abstract without antenna figures, so the
# nets that it routes onto lane inputs get their diode here, beside the pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set right [expr {[$core xMax] - [$diode getWidth]}]
set top [expr {[$core yMax] - [$diode getHeight]}]

set count 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set box [$term getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), $right)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), $top)}]
    set inst [odb::dbInst_create $block $diode port_diode_$count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$term getNet]
    incr count
}
utl::info FLW 910 "Placed $count port diodes."

global_connect
detailed_placement
check_placement
