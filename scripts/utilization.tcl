set level $::env(UTIL_LEVEL)
if {$level ni {lane top}} {
    puts "FAIL: UTIL_LEVEL must be lane or top, not $level"
    exit 1
}
if {![file exists $::env(UTIL_DB)]} {
    puts "FAIL: no database $::env(UTIL_DB)"
    exit 1
}
set stage [file rootname [file tail $::env(UTIL_DB)]]
read_db $::env(UTIL_DB)
set block [ord::get_db_block]

proc um2 {area} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format %.0f [expr {$area / double($dbu) / $dbu}]]
}

proc box_area {box} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

# CELL CLASSES
# The kit has no tap or end cap cells, so only fill and decap are left out by
# name. Antenna diodes, tie cells and buffers count as cells.
proc excluded {master} {
    set name [$master getName]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
        return 1
    }
    return [expr {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]}]
}

set cell_area 0.0
set sram_area 0.0
set left_out 0.0
set lanes {}
set srams {}
set left_out_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq "vattern_lane"} {
        lappend lanes $inst
    } elseif {[string match RM_IHPSG13_* [$master getName]]} {
        lappend srams $inst
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master isBlock]} {
        puts "FAIL: unexpected macro [$inst getName] ([$master getName])"
        exit 1
    } elseif {[excluded $master]} {
        set left_out [expr {$left_out + $area}]
        dict incr left_out_masters [$master getName]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [box_area $core]
if {$core_area <= 0 || $cell_area <= 0} {
    puts "FAIL: no core area or no cells in $::env(UTIL_DB)"
    exit 1
}

# FREE CORE
# At the top the lanes and the plain channels between them are taken out of
# the core, and so is the gap that the floorplan leaves between u_lane3 and
# the first latency SRAM, over the height where both close it.
set free_area $core_area
set lane_area 0.0
set channel_area 0.0
set east_gap_area 0.0
if {$level eq "lane"} {
    if {[llength $lanes] != 0} {
        puts "FAIL: a lane database holds lane instances"
        exit 1
    }
    if {[llength $srams] != 3} {
        puts "FAIL: [llength $srams] SRAMs in the lane instead of 3"
        exit 1
    }
} else {
    if {[llength $lanes] != 4 || [llength $srams] != 3} {
        puts "FAIL: [llength $lanes] lanes and [llength $srams] latency SRAMs instead of 4 and 3"
        exit 1
    }
    foreach inst [concat $lanes $srams] {
        if {![$inst isPlaced]} {
            puts "FAIL: [$inst getName] is not placed, so the channels cannot be measured"
            exit 1
        }
    }
    set lanes [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
    set previous ""
    foreach lane $lanes {
        set box [$lane getBBox]
        set lane_area [expr {$lane_area + [box_area $box]}]
        if {$previous ne ""} {
            set west [$previous getBBox]
            set gap [expr {[$box xMin] - [$west xMax]}]
            set height [expr {min([$box yMax], [$west yMax]) - max([$box yMin], [$west yMin])}]
            if {$gap < 0 || $height <= 0} {
                puts "FAIL: [$previous getName] and [$lane getName] overlap or are not side by side"
                exit 1
            }
            set channel_area [expr {$channel_area + double($gap) * $height}]
        }
        set previous $lane
    }
    set last [[lindex $lanes end] getBBox]
    set first_sram ""
    foreach sram $srams {
        set box [$sram getBBox]
        if {[$box xMin] >= [$last xMax] && ($first_sram eq "" || [$box xMin] < [$first_sram xMin])} {
            set first_sram $box
        }
    }
    if {$first_sram ne ""} {
        set gap [expr {[$first_sram xMin] - [$last xMax]}]
        set height [expr {min([$first_sram yMax], [$last yMax]) - max([$first_sram yMin], [$last yMin])}]
        if {$height > 0} {
            set east_gap_area [expr {double($gap) * $height}]
        }
    }
    set free_area [expr {$core_area - $lane_area - $channel_area - $east_gap_area}]
}

# REPORT
set utilization [expr {100.0 * ($cell_area + $sram_area) / $free_area}]
puts "Core [um2 $core_area] um2"
if {$level eq "top"} {
    puts "Lane outlines [um2 $lane_area] um2, channels [um2 $channel_area] um2, gap east of u_lane3 [um2 $east_gap_area] um2"
    puts "Free core [um2 $free_area] um2"
}
puts "Cells [um2 $cell_area] um2, SRAMs [um2 $sram_area] um2"
set masters [lsort [lmap {name count} $left_out_masters {string cat "$name x$count"}]]
if {[llength $masters] == 0} {
    set masters none
}
puts "Not counted [um2 $left_out] um2: [join $masters {, }]"
puts [format "utilization %s %s %.2f" $level $stage $utilization]

# BOUNDS
set failures 0
if {[info exists ::env(UTIL_MAX)] && $::env(UTIL_MAX) ne "" && $utilization > $::env(UTIL_MAX)} {
    puts [format "FAIL: utilization %.2f%% is above %s%%" $utilization $::env(UTIL_MAX)]
    incr failures
}
if {[info exists ::env(UTIL_MIN)] && $::env(UTIL_MIN) ne "" && $utilization < $::env(UTIL_MIN)} {
    puts [format "FAIL: utilization %.2f%% is below %s%%" $utilization $::env(UTIL_MIN)]
    incr failures
}
if {$failures > 0} {
    exit 1
}
