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
# straight wire. The lane's own sample group (117 to 155), the energy slots
# that it adds (144 to 191) and the strobe and valid outputs have no partner.
#
# At the top, the east edge of the last lane faces the latency SRAMs, which
# stand turned on the core's south edge up to LANE_EAST_BUS_FLOOR less a
# channel. Only TopMetal1 crosses them north to south, so the energy and
# coefficient rows, whose nets run to the framer and the coefficient
# controller above those SRAMs, lie above that height at two Metal3 tracks a
# row. The sample rows, which end at the last lane, share the rest of the band.
set lower_rows [concat \
    [pair {sample_strobe_in sample_run_in} {sample_strobe_out sample_run_out}] \
    [pair [bus sample_in 0 155] [bus sample_out 0 116]]]
set upper_rows [concat \
    [pair [bus energy_in 0 143] [concat [bus energy_out 0 191] energy_strobe_out energy_valid_out]] \
    [pair [bus coef_req_out 0 77] [bus coef_req_in 0 77]] \
    [pair [bus coef_resp_in 0 64] [bus coef_resp_out 0 64]]]

# Metal3 tracks are 0.42 um apart.
set track 0.42
set floor $::env(LANE_EAST_BUS_FLOOR)
set upper_pitch [expr {2 * $track}]
if {$floor + [llength $upper_rows] * $upper_pitch > $band_top || $floor < $band_bottom} {
    utl::error FLW 902 "The energy and coefficient rows do not fit between $floor um and the band's top at $band_top um."
}
set lower_pitch [expr {floor(($floor - $band_bottom) / ([llength $lower_rows] + 1) / $track) * $track}]

proc place_rows {rows first pitch die_width} {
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
}
place_rows $lower_rows [expr {ceil(($band_bottom + $lower_pitch) / $track) * $track}] $lower_pitch $die_width
place_rows $upper_rows [expr {ceil($floor / $track) * $track}] $upper_pitch $die_width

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
