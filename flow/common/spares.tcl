# SPARE GROUPS
# Each group holds the kit's common gates and one scan flop, with every input
# on a tie cell of its own group, so that a later fix needs metal only. The
# groups are placed after global placement and scan stitching, so that the
# chains leave them out, and they are fixed before the first legalization.
# The gates, ties and tie nets are dont_touch, which keeps them from repair
# and buffer removal. The flop stays free of dont_touch, because a dont_touch
# flop stops the tree builder (ODB-0370). Its clock pin is tied low, so it is
# no sink of any tree. The plan is in the specification (Spare and decap cells).
namespace eval spares {
    variable planner [file normalize [file join [file dirname [info script]] .. .. scripts spare_plan.py]]
    variable near 60

    # LAYOUT
    # Three rows, bottom up. Role, master, and each input's tie.
    variable layout {
        {{flop sg13g2_sdfrbpq_1 {D lo2 SCD lo2 SCE lo2 CLK lo0 RESET_B hi}}}
        {{tie_lo0 sg13g2_tielo {}} {inv sg13g2_inv_2 {A lo0}} {buf sg13g2_buf_2 {A lo0}}
         {nand sg13g2_nand2_1 {A lo0 B lo0}} {nor sg13g2_nor2_1 {A lo0 B lo0}}
         {aoi sg13g2_a21oi_1 {A1 lo1 A2 lo1 B1 lo1}} {tie_lo1 sg13g2_tielo {}}}
        {{oai sg13g2_o21ai_1 {A1 lo1 A2 lo1 B1 lo1}} {xor sg13g2_xor2_1 {A lo2 B lo2}}
         {mux sg13g2_mux2_1 {A0 lo2 A1 lo2 S lo2}} {tie_lo2 sg13g2_tielo {}} {tie_hi sg13g2_tiehi {}}}
    }
    variable tie_pins {lo0 {tie_lo0 L_LO} lo1 {tie_lo1 L_LO} lo2 {tie_lo2 L_LO} hi {tie_hi L_HI}}
}

proc spares::physical {master} {
    expr {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]
          || [string match sg13g2_decap* [$master getName]]}
}

# Tie cells hold constants, so no fix needs a spare beside them.
proc spares::logic {master} {
    expr {![physical $master] && ![string match sg13g2_tie* [$master getName]]}
}

proc spares::group_width {} {
    variable layout
    set widest 0
    foreach row $layout {
        set width 0
        foreach cell $row {
            incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
        }
        set widest [expr {max($widest, $width)}]
    }
    return $widest
}

proc spares::group_area {} {
    variable layout
    set area 0.0
    foreach row $layout {
        foreach cell $row {
            set master [[ord::get_db] findMaster [lindex $cell 1]]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}

# FLOOR FILE
# Rows, placed logic cells, obstacles (macros with their halos, hard
# blockages, fixed cells, the level's own keep-outs) and the rows that a later
# stage keeps for itself.
proc spares::write_floor {path count reach reserved keep_outs} {
    set block [ord::get_db_block]
    set out [open $path w]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    puts $out "site $site"
    puts $out "group_width [group_width]"
    puts $out "group_rows 3"
    puts $out "count $count"
    puts $out "reach $reach"
    puts $out "step [expr {10 * $site}]"
    puts $out "near [ord::microns_to_dbu $::spares::near]"
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $out "row [$box yMin] [$box xMin] [$box xMax] [$box dy]"
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[logic $master]} {
            puts $out "cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
        }
        if {![$master isBlock] && ![$inst isFixed]} continue
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            puts $out "obstacle [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]"
        } else {
            puts $out "obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        puts $out "obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach box $keep_outs {
        puts $out "obstacle $box"
    }
    foreach y $reserved {
        puts $out "reserved $y"
    }
    close $out
}

proc spares::insert {share reach_um {reserved {}} {keep_outs {}}} {
    variable planner
    variable layout
    variable tie_pins
    set block [ord::get_db_block]

    # COUNT
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical $master]} continue
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set count [expr {int(ceil($share * $cell_area / [group_area]))}]

    # PLAN
    set floor $::env(RESULTS_DIR)/spare_floor.txt
    set plan $::env(RESULTS_DIR)/spare_plan.txt
    write_floor $floor $count [ord::microns_to_dbu $reach_um] $reserved $keep_outs
    exec python3 $planner $floor $plan
    set groups {}
    set stats {}
    set source [open $plan]
    while {[gets $source line] >= 0} {
        if {[lindex $line 0] eq "group"} {
            lappend groups [lrange $line 1 end]
        } else {
            dict set stats [lindex $line 0] [lindex $line 1]
        }
    }
    close $source

    # ROWS BY HEIGHT
    set rows [dict create]
    foreach row [$block getRows] {
        dict set rows [[$row getBBox] yMin] $row
    }
    set row_ys [lsort -integer [dict keys $rows]]

    # GROUPS
    set created {}
    set touch_nets {}
    foreach group $groups {
        lassign $group index y x
        set name [format spare_%02d $index]
        set nets {}
        dict for {tie spec} $tie_pins {
            dict set nets $tie [odb::dbNet_create $block ${name}_$tie]
        }
        set level [lsearch -exact -integer $row_ys $y]
        foreach cells $layout {
            set row [dict get $rows [lindex $row_ys $level]]
            set cursor $x
            foreach cell $cells {
                lassign $cell role master_name pins
                set master [[ord::get_db] findMaster $master_name]
                set inst [odb::dbInst_create $block $master ${name}_$role]
                $inst setOrient [$row getOrient]
                $inst setLocation $cursor [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                lappend created $inst
                dict for {pin tie} $pins {
                    [$inst findITerm $pin] connect [dict get $nets $tie]
                }
                incr cursor [$master getWidth]
            }
            incr level
        }
        dict for {tie spec} $tie_pins {
            lassign $spec role pin
            [[$block findInst ${name}_$role] findITerm $pin] connect [dict get $nets $tie]
        }
        lappend touch_nets {*}[dict values $nets]
    }

    # The supply pins are joined before dont_touch, which global_connect skips.
    global_connect
    foreach inst $created {
        if {![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $touch_nets {
        $net setDoNotTouch 1
    }

    set spare_area [expr {[llength $groups] * [group_area]}]
    utl::info FLW 960 [format "Spares: %d groups (%d on the %.1f um grid, %d to close reach), %.0f um2, %.2f%% of %.0f um2 of placed cells, farthest row point %.1f um." \
        [llength $groups] [dict get $stats grid] [ord::dbu_to_microns [dict get $stats pitch]] [dict get $stats cover] \
        $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area [ord::dbu_to_microns [dict get $stats worst]]]
}
