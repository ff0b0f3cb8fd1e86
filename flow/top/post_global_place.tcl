# READOUT DATAPATH
# Global placement pulls about a third of the read registers, frame buffers
# and ro_data into the logic above the SRAMs, and every one of those adds a
# vertical wire over the SRAMs, where only TopMetal1 runs north to south. Each
# is moved into a pin channel level with its bit, ahead of scan stitching and
# of all repair, so that both see the final wires. The placer's own fences
# are not used, because it counts fixed area of about one SRAM into each
# channel region and diverges (GPL-0305). Each frame buffer shares the channel
# of its bank, and the last one also holds ro_data and its word select.
proc channel_of {name} {
    if {[regexp {^u_latency_buffer\.bank\\\[(\d)\\\]\.(data|u_clock_gate)} $name -> bank]} {
        return $bank
    }
    # A frame buffer's clock gate stays with the readout control. Moved into
    # the channel, its enable, which follows ro_ready, ran 0.2 pF at 1.3 ns of
    # slew and missed setup by 0.29 ns in flat timing (run top-route-5).
    if {[regexp {^u_readout\.frame_buffer\\\[(\d)\\\]\.u_clock_gate} $name]} {
        return ""
    }
    if {[regexp {^u_readout\.frame_buffer\\\[(\d)\\\]\.} $name -> word]} {
        return $word
    }
    if {[string match u_readout.ro_data* $name]} {
        return 2
    }
    return ""
}

proc bit_of {name} {
    if {[regexp {(data|value)\\\[(\d+)\\\]} $name -> field bit]} {
        return $bit
    }
    return ""
}

# Word select of ro_data: the single-fanout logic within three levels of its
# D pin that sees a frame buffer. The header terms stay with the readout
# control, so that only one wire a bit comes south.
proc select_logic {inst {level 0}} {
    set select {}
    foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set net [$input getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        foreach driver_pin [$net getITerms] {
            set driver [$driver_pin getInst]
            if {![$driver_pin isOutputSignal]} continue
            if {[string match u_readout.frame_buffer* [$driver getName]]} {
                lappend select FRAME
            } elseif {$level < 3 && ![[$driver getMaster] isSequential]} {
                set cone [select_logic $driver [expr {$level + 1}]]
                if {[llength $cone]} {
                    lappend select $driver {*}$cone
                }
            }
        }
    }
    return $select
}

proc tie_cells {inst} {
    set ties {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                lappend ties [$other getInst]
            }
        }
    }
    return $ties
}

proc move_readout_datapath {} {
    set block [ord::get_db_block]
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            lappend srams $inst
        }
    }
    set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
    set halo [ord::microns_to_dbu 2.0]
    set core [$block getCoreArea]

    set moved 0
    foreach inst [$block getInsts] {
        set channel [channel_of [$inst getName]]
        if {$channel eq "" || [[$inst getMaster] isBlock]} continue
        set sram [lindex $srams $channel]
        set box [$sram getBBox]
        if {$channel + 1 < [llength $srams]} {
            set right [expr {[[[lindex $srams [expr {$channel + 1}]] getBBox] xMin] - $halo}]
        } else {
            set right [$core xMax]
        }
        set x [expr {([$box xMax] + $halo + $right) / 2}]
        set bit [bit_of [$inst getName]]
        if {$bit eq ""} {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set pin [[$sram findITerm "A_DOUT\[$bit\]"] getBBox]
            set y [$pin yMin]
        }

        set group [list $inst {*}[tie_cells $inst]]
        if {[string match u_readout.ro_data* [$inst getName]]} {
            lappend group {*}[lsearch -all -inline -not -exact [select_logic $inst] FRAME]
        }
        foreach cell $group {
            if {[$cell isFixed]} continue
            $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
            incr moved
        }
    }
    utl::info FLW 925 "Moved $moved readout datapath cells into the SRAM pin channels."
}

move_readout_datapath
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# SPARES
# The clock trunk takes the north band's three lowest rows, its middle row and
# its top row at the tree stage, so the groups keep off those rows and the
# rows beside them.
proc trunk_rows {} {
    set block [ord::get_db_block]
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "vattern_lane"} {
            lappend lanes [$inst getBBox]
        }
    }
    set west [tcl::mathfunc::min {*}[lmap box $lanes {$box xMin}]]
    set east [tcl::mathfunc::max {*}[lmap box $lanes {$box xMax}]]
    set north [[lindex $lanes 0] yMax]
    set band {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $north && [$box xMin] < $west && [$box xMax] > $east} {
            lappend band [$box yMin]
        }
    }
    set band [lsort -integer $band]
    set middle [expr {[llength $band] / 2}]
    set reserved {}
    foreach index [list 0 1 2 3 [expr {$middle - 1}] $middle [expr {$middle + 1}] end-1 end] {
        lappend reserved [lindex $band $index]
    }
    return $reserved
}

# The channels between the lanes and the gap west of the SRAMs hold no logic.
proc channels {} {
    set block [ord::get_db_block]
    set lanes {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "vattern_lane"} {
            lappend lanes [$inst getBBox]
        } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            lappend srams [$inst getBBox]
        }
    }
    set lanes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lanes]
    set srams [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $srams]
    set keep_outs {}
    foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
        lappend keep_outs [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    }
    set last [lindex $lanes end]
    set first [lindex $srams 0]
    lappend keep_outs [list [$last xMax] [$first yMin] [$first xMin] [$first yMax]]
    return $keep_outs
}

source [file join [file dirname [info script]] .. common spares.tcl]
spares::insert $::env(SPARE_AREA_SHARE) $::env(SPARE_REACH) [trunk_rows] [channels]
