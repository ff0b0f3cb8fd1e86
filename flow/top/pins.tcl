set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc on_grid {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc west_pin {name y} {
    place_pin -pin_name $name -layer Metal3 -location [list 0.0 [on_grid $y 0.42]] \
        -pin_size {0.8 0.2} -force_to_die_boundary
}

proc east_pin {name y} {
    set right [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
    place_pin -pin_name $name -layer Metal3 -location [list $right [on_grid $y 0.42]] \
        -pin_size {0.8 0.2} -force_to_die_boundary
}

proc north_pin {name x} {
    set top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
    place_pin -pin_name $name -layer Metal2 -location [list [on_grid $x 0.48] $top] \
        -pin_size {0.2 0.8} -force_to_die_boundary
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc pin_y {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vattern_lane"} {
        lappend lanes $inst
    }
}
set lane0 [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes] 0]

# WEST EDGE
# Each ADC channel enters at the height of its field in the first lane's
# sample slots, so the capture registers sit on straight wires between them.
for {set channel 0} {$channel < 12} {incr channel} {
    for {set bit 0} {$bit < 12} {incr bit} {
        west_pin "adc_sample\[[expr {12 * $channel + $bit}]\]" \
            [pin_y $lane0 "sample_in\[[expr {13 * $channel + $bit}]\]"]
    }
    west_pin "adc_gain\[$channel\]" [pin_y $lane0 "sample_in\[[expr {13 * $channel + 12}]\]"]
}

set scan_top 0.0
for {set chain 0} {$chain < 7} {incr chain} {
    set y [pin_y $lane0 "scan_in\[$chain\]"]
    west_pin "scan_in\[$chain\]" $y
    set scan_top [expr {max($scan_top, $y)}]
}
west_pin "scan_in\[7\]" [expr {$scan_top + 1.68}]

# NORTH EDGE
set x [expr {$core_x + 10.0}]
foreach name {ttc_strobe ttc_l0a ttc_bcr ttc_ecr} {
    north_pin $name $x
    set x [expr {$x + 3.84}]
}

set x [expr {$die_right / 2 - 5.76}]
foreach name {clk rst_n scan_en test_mode} {
    north_pin $name $x
    set x [expr {$x + 3.84}]
}

set apb_pins [port_names {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr pclk presetn}]
set x [expr {$die_right - 60.0 - 1.92 * [llength $apb_pins]}]
foreach name $apb_pins {
    north_pin $name $x
    set x [expr {$x + 1.92}]
}

# EAST EDGE
# Each ro_data bit leaves at the height of its A_DOUT pin on the easternmost
# latency SRAM, which is the height of the same bit on all three, so the read
# data runs straight from the SRAMs to the port.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend srams $inst
    }
}
set east_sram [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] xMax] - [[$a getBBox] xMax]}}}} $srams] 0]
for {set bit 0} {$bit < 64} {incr bit} {
    east_pin "ro_data\[$bit\]" [pin_y $east_sram "A_DOUT\[$bit\]"]
}

# The energy stream, the readout handshake and the scan outputs leave above
# the SRAMs, next to the framer and the readout control.
set east_pins [port_names {ro_valid ro_ready ro_last eng_data[*] eng_sof eng_valid scan_out[*]}]
set sram_top [ord::dbu_to_microns [[$east_sram getBBox] yMax]]
set y [expr {$sram_top + 20.0}]
set step [expr {($core_top - 20.0 - $y) / [llength $east_pins]}]
foreach name $east_pins {
    east_pin $name $y
    set y [expr {$y + $step}]
}
