set block [ord::get_db_block]
set chain_count 7

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc by_x {flops} {
    return [lsort -integer -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $flops]
}

# The stitch runs before lift_cells.tcl, which moves every cell that global
# placement left over a lane or a channel into the north band at the same x.
# Such a flop is ordered at the band's height, where it will be placed.
proc placed_center {flop} {
    lassign [center $flop] x y
    lassign $::scan_lane_row west south east north
    if {$x >= $west && $x < $east && $y >= $south && $y < $north} {
        set y $north
    }
    return [list $x $y]
}

# Columns 30 um wide are crossed north and south in turn, so the chain moves
# east column by column on short wires.
proc west_to_east {flops} {
    set width [ord::microns_to_dbu 30.0]
    set columns [dict create]
    foreach flop $flops {
        lassign [placed_center $flop] x y
        dict lappend columns [expr {$x / $width}] [list $flop $y]
    }
    set order {}
    set direction -increasing
    foreach column [lsort -integer [dict keys $columns]] {
        foreach item [lsort -integer -index 1 $direction [dict get $columns $column]] {
            lappend order [lindex $item 0]
        }
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $order
}

# The flop nearest the scan output ends the chain, so that the output path in
# the functional mode stays within the east budget.
proc end_near {flops port} {
    if {[llength $flops] == 0} {
        return $flops
    }
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
        lassign [center $flop] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [concat [lreplace $flops $best $best] [list [lindex $flops $best]]]
}

# A synchronizer's first stage never drives a scan output, so it trades places
# with its neighbour when it comes last.
proc keep_synchronizer_inside {flops} {
    if {[llength $flops] > 1 && [string match *stage1* [[lindex $flops end] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    return $flops
}

# Chain through SCD and Q
proc link {source flops} {
    set net $source
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
    }
    return $net
}

# Buffers from a tie cell (or from nothing) to a port driver, with their
# input nets; empty when the chain starts at real logic. Timing-driven
# placement can put its own buffer between the tie and the port buffer.
proc tie_chain {driver} {
    set cells {}
    set nets {}
    while {[string match sg13g2_buf* [[$driver getMaster] getName]]} {
        set input_net [[$driver findITerm A] getNet]
        lappend cells $driver
        if {$input_net eq "NULL"} {
            return [list $cells $nets]
        }
        if {[llength [$input_net getBTerms]]} {
            return {}
        }
        set next ""
        set loads 0
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set next [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads != 1} {
            return {}
        }
        lappend nets $input_net
        if {$next eq ""} {
            return [list $cells $nets]
        }
        set driver $next
    }
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        lappend cells $driver
        return [list $cells $nets]
    }
    return {}
}

# The last flop reaches a scan output through a buffer of its own beside the
# port, so the port never loads a functional net. The port buffer of a
# tied-off output goes with its tie cell, or it stays behind with an
# undriven input.
proc drive_port {net port name} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set chain [tie_chain [$iterm getInst]]
            if {[llength $chain]} {
                lassign $chain cells nets
                foreach cell $cells {
                    odb::dbInst_destroy $cell
                }
                foreach input_net $nets {
                    odb::dbNet_destroy $input_net
                }
            } else {
                $iterm disconnect
            }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set core [$block getCoreArea]
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 10.0])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 10.0])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# LANES AND CHAIN HEIGHTS
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vattern_lane"} {
        lappend lanes $inst
    }
}
set lanes [by_x $lanes]
set first_lane [lindex $lanes 0]
set last_lane [lindex $lanes end]
set ::scan_lane_row [list [[$first_lane getBBox] xMin] [[$first_lane getBBox] yMin] \
    [[$last_lane getBBox] xMax] [[$first_lane getBBox] yMax]]

set heights {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[$first_lane findITerm "scan_in\[$chain\]"] getBBox]
    lappend heights [list $chain [$box yMin]]
}
set chain_by_rank {}
foreach pair [lsort -integer -index 1 $heights] {
    lappend chain_by_rank [lindex $pair 0]
}

# CLK FLOPS BY GAP
# Gap g lies west of lane g, and the last gap is the east region. A flop above
# a lane belongs to the gap on the nearer side of the lane's centre, so its
# chain steps back west by at most half a lane.
set gap_count [expr {[llength $lanes] + 1}]
for {set gap 0} {$gap < $gap_count} {incr gap} {
    set gap_flops($gap) {}
}
foreach flop [scan_flops clk] {
    lassign [placed_center $flop] x y
    set gap 0
    foreach lane $lanes {
        if {[lindex [center $lane] 0] < $x} {
            incr gap
        }
    }
    lappend gap_flops($gap) [list $flop $y]
}

# The west strip and the east region are cut into horizontal bands, one for
# each chain in the order of the chains' heights. Between two lanes only the
# north band holds cells, so the flops of an inner gap all go on the chain
# with the highest lane pins. Dealt out by height, they would draw every lower
# chain up to the band and back.
set top_chain [lindex $chain_by_rank end]
for {set gap 0} {$gap < $gap_count} {incr gap} {
    set sorted {}
    foreach pair [lsort -integer -index 1 $gap_flops($gap)] {
        lappend sorted [lindex $pair 0]
    }
    if {$gap > 0 && $gap < $gap_count - 1} {
        foreach chain $chain_by_rank {
            set segment($gap,$chain) {}
        }
        set segment($gap,$top_chain) [west_to_east $sorted]
        continue
    }
    set count [llength $sorted]
    for {set rank 0} {$rank < $chain_count} {incr rank} {
        set first [expr {$rank * $count / $chain_count}]
        set last [expr {($rank + 1) * $count / $chain_count - 1}]
        set segment($gap,[lindex $chain_by_rank $rank]) [west_to_east [lrange $sorted $first $last]]
    }
}

# CHAINS 0 TO 6
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set gap 0} {$gap < [llength $lanes]} {incr gap} {
        set lane_input [[lindex $lanes $gap] findITerm "scan_in\[$chain\]"]
        if {[llength $segment($gap,$chain)] > 0} {
            set net [link $net $segment($gap,$chain)]
            $lane_input disconnect
            $lane_input connect $net
        }
        set net [[[lindex $lanes $gap] findITerm "scan_out\[$chain\]"] getNet]
    }

    set flops [keep_synchronizer_inside [end_near $segment([llength $lanes],$chain) "scan_out\[$chain\]"]]
    if {[llength $flops] > 0} {
        set lane_output [$last_lane findITerm "scan_out\[$chain\]"]
        set net [odb::dbNet_create $block "scan_chain${chain}_east"]
        $lane_output disconnect
        $lane_output connect $net
        drive_port [link $net $flops] "scan_out\[$chain\]" "scan_out_buffer$chain"
    }
}

# CHAIN 7 ON PCLK
set port [$block findBTerm "scan_in\[7\]"]
set net [$port getNet]
if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[7\]"]
    $port connect $net
}
set flops [keep_synchronizer_inside [end_near [west_to_east [scan_flops pclk]] "scan_out\[7\]"]]
drive_port [link $net $flops] "scan_out\[7\]" scan_out_buffer7

puts "Scan chains stitched: [llength [scan_flops clk]] clk flops on $chain_count chains, [llength $flops] pclk flops on chain 7"
