set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc bus {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Rows of a west pin and an east pin. An empty name leaves that side free.
proc pair {west east} {
    set rows {}
    for {set i 0} {$i < max([llength $west], [llength $east])} {incr i} {
        lappend rows [list [lindex $west $i] [lindex $east $i]]
    }
    return $rows
}

# LOGIC BAND
set band_bottom 0.0
set band_top $die_height
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {$bottom > $die_height / 2} {
        set band_top [expr {min($band_top, $bottom - $halo_y)}]
    } else {
        set band_bottom [expr {max($band_bottom, $top + $halo_y)}]
    }
}

# BUS ROWS
# West and east pins share rows, so output slot k on the east edge lies at the
# height of input slot k on the west edge and every hop between lanes is a
# straight wire. Sample slot 3 enters where energy slot 3 leaves, since neither
# has a partner on the other edge.
set rows [concat \
    [pair [bus coef_resp_in 0 64] [bus coef_resp_out 0 64]] \
    [pair [bus coef_req_out 0 77] [bus coef_req_in 0 77]] \
    [pair {sample_strobe_in sample_run_in} {sample_strobe_out sample_run_out}] \
    [pair [bus sample_in 0 116] [bus sample_out 0 116]] \
    [pair [bus sample_in 117 155] [concat [bus energy_out 144 191] energy_strobe_out energy_valid_out]] \
    [pair [bus energy_in 0 143] [bus energy_out 0 143]]]

# Metal3 tracks are 0.42 um apart.
set track 0.42
set pitch [expr {floor(($band_top - $band_bottom) / ([llength $rows] + 1) / $track) * $track}]
set span [expr {([llength $rows] - 1) * $pitch}]
set first [expr {round(($band_bottom + $band_top - $span) / 2 / $track) * $track}]
set row_index 0
foreach row $rows {
    lassign $row west east
    set y [expr {$first + $row_index * $pitch}]
    if {$west ne ""} {
        place_pin -pin_name $west -layer Metal3 -location [list 0 $y] -pin_size {0.8 0.3} -force_to_die_boundary
    }
    if {$east ne ""} {
        place_pin -pin_name $east -layer Metal3 -location [list $die_width $y] -pin_size {0.8 0.3} -force_to_die_boundary
    }
    incr row_index
}

# SCAN PINS
# Chain c serves the c-th horizontal band of flops from the south, so its pins
# sit at that band's height. They use Metal5 to stay clear of the bus rows on Metal3.
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
    set y [expr {round(($band_bottom + ($chain + 0.5) * ($band_top - $band_bottom) / $chains) / $track) * $track}]
    place_pin -pin_name "scan_in\[$chain\]" -layer Metal5 -location [list 0 $y] -pin_size {0.8 0.3} -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer Metal5 -location [list $die_width $y] -pin_size {0.8 0.3} -force_to_die_boundary
}

# NORTH PINS
# Clock, reset and test controls enter at the middle of the north edge on
# TopMetal1, run down across taps A between two supply straps, and reach the
# logic band at its centre. The grid script leaves that gap.
set north {clk rst_n scan_en test_mode lane_id[0] lane_id[1]}
set spacing 4.56
set centre [expr {$die_width / 2}]
set index 0
foreach name $north {
    set x [expr {$centre + ($index - ([llength $north] - 1) / 2.0) * $spacing}]
    set x [expr {1.46 + round(($x - 1.46) / 2.28) * 2.28}]
    place_pin -pin_name $name -layer TopMetal1 -location [list $x $die_height] -pin_size {1.64 3.28} -force_to_die_boundary
    incr index
}
