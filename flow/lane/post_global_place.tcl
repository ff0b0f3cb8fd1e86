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

# SRAM PINS AFTER THE STITCH
# The scan stitch links registers at SRAM pins to the next register of their
# chain, which can stand across an SRAM. That wire then hangs on the SRAM
# pin's net. In run spares-1 two data inputs reached 0.629 and 0.613 ns of
# slew against the SRAM's 0.595 ns, and one data output 75.5 fF against
# 64 fF. Each SRAM pin whose net reaches a cell more than 100 um away gets a
# buffer beside it.
set far [ord::microns_to_dbu 100]
set pin_buffered 0
foreach sram [list $coef $taps_b [$block findInst u_taps_a.u_macro]] {
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set reach 0
        set tied 0
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $sram} continue
            if {[string match sg13g2_tie* [[$cell getMaster] getName]]} { set tied 1 }
            lassign [$cell getLocation] cell_x cell_y
            set reach [expr {max($reach, abs($cell_x - $x) + abs($cell_y - $y))}]
        }
        if {$reach <= $far || $tied} continue

        set side [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? 1 : -1}]
        set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $side * 8.0}]]
        set sta_pin [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
        set sta_net [get_nets -of_objects $sta_pin]
        if {[$iterm isInputSignal]} {
            set loads $sta_pin
        } else {
            set loads [get_pins -of_objects $sta_net -filter "direction == input"]
        }
        insert_buffer -buffer_cell sg13g2_buf_2 -net $sta_net -load_pins $loads -location $location \
            -buffer_name sram_pin_buffer_$pin_buffered -net_name sram_pin_net_$pin_buffered
        incr pin_buffered
    }
}
utl::info FLW 927 "Buffered $pin_buffered SRAM pins whose nets reach more than 100 um after the scan stitch."

# SPARES
# The groups keep 40 um from the taps SRAMs' pin edges, where the pin
# registers, buffers and hold cells of the SRAM nets stand, and 20 um from the
# coefficient SRAM's, which leaves room for groups in its 50 um band. In run
# spares-1 a group 30 um above taps B took the place of the buffer on
# A_DOUT[1], whose pin then carried 75.5 fF against 64 fF.
proc sram_pin_strips {} {
    set strips {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pins_top 0
        set pins_bottom 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set pin [$iterm getBBox]
            if {[$pin yMax] > ([$box yMin] + [$box yMax]) / 2} { incr pins_top } else { incr pins_bottom }
        }
        set depth [ord::microns_to_dbu [expr {[string match *u_coef* [$inst getName]] ? 20 : 40}]]
        if {$pins_top > $pins_bottom} {
            lappend strips [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
        } else {
            lappend strips [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
        }
    }
    return $strips
}

source [file join [file dirname [info script]] .. common spares.tcl]
spares::insert $::env(SPARE_AREA_SHARE) $::env(SPARE_REACH) {} [sram_pin_strips]
