# COEFFICIENT SRAM INTERFACE
# The coefficient SRAM faces north into its own band below taps B, and the
# registers at its pins sit wherever global placement leaves them. In run
# lane-route-2 nets from registers in the main band reached the pins across
# taps B unbuffered: four data inputs missed the SRAM's 0.595 ns slew limit
# and thirteen read-data pins their 64 fF load. Moving the registers into the
# band instead doubled the wires over taps B (285 nets, global route overflow),
# because their far sides fan out. So each pin whose net leaves the band gets
# a buffer in the band beside it, and only one wire a signal crosses.
set block [ord::get_db_block]
set coef ""
set taps_b ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match *u_coef* [$inst getName]]} { set coef $inst }
    if {[string match *u_taps_b* [$inst getName]]} { set taps_b $inst }
}
if {$coef eq "" || $taps_b eq ""} {
    utl::error FLW 903 "The coefficient or taps B SRAM is missing."
}
set band_bottom [[$coef getBBox] yMax]
set band_top [[$taps_b getBBox] yMin]
set band_middle [ord::dbu_to_microns [expr {($band_bottom + $band_top) / 2}]]

set buffered 0
set ties 0
foreach iterm [$coef getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]

    # Tie cells go beside their pin.
    set outside 0
    foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $coef} continue
        if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
            $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [ord::microns_to_dbu $band_middle]
            incr ties
        } elseif {[lindex [$cell getLocation] 1] > $band_top || [lindex [$cell getLocation] 1] < $band_bottom} {
            set outside 1
        }
    }
    if {!$outside} continue

    set sta_pin [get_pins "[$coef getName]/[[$iterm getMTerm] getName]"]
    set sta_net [get_nets -of_objects $sta_pin]
    if {[$iterm isInputSignal]} {
        set loads $sta_pin
    } else {
        set loads [get_pins -of_objects $sta_net -filter "direction == input"]
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -net $sta_net -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] $band_middle] \
        -buffer_name coef_pin_buffer_$buffered -net_name coef_pin_net_$buffered
    incr buffered
}
utl::info FLW 926 "Buffered $buffered coefficient SRAM pins in their band and moved $ties tie cells beside their pins."

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# SPARES
source [file join [file dirname [info script]] .. common spares.tcl]
spares::insert $::env(SPARE_AREA_SHARE) $::env(SPARE_REACH)
