set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty $::env(TOP_LANE_VIEWS)/vattern_lane_slow.lib
read_db $::env(CHECK_DB)
read_sdc constraints/vattern_top_func.sdc
set block [ord::get_db_block]
set stage $::env(CHECK_STAGE)
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc insts_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "Die %.2f x %.2f um, aspect %.2f:1" [microns [$die dx]] [microns [$die dy]] $aspect]
if {abs($aspect - 3.0) > 0.05} {
    fail "aspect ratio [format %.2f $aspect] is not 3:1"
}

# LANES
# Four lanes in a row on one height and one orientation, with plain channels
# of at most 40 um between them.
set lanes [insts_of vattern_lane]
if {[llength $lanes] != 4} {
    fail "[llength $lanes] lanes instead of 4"
}
set channel_area 0
set lane_area 0
set previous ""
foreach lane $lanes {
    set box [$lane getBBox]
    set lane_area [expr {$lane_area + [$box getDX] * [$box getDY]}]
    if {[$lane getOrient] ne "R0"} {
        fail "[$lane getName] is turned [$lane getOrient]"
    }
    if {![$lane isFixed]} {
        fail "[$lane getName] is not fixed"
    }
    if {$previous ne ""} {
        set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
        set channel_area [expr {$channel_area + $gap * [$box getDY]}]
        if {[microns $gap] > 40.0} {
            fail "channel west of [$lane getName] is [microns $gap] um wide"
        }
        if {[$box yMin] != [[$previous getBBox] yMin]} {
            fail "[$lane getName] is not level with [$previous getName]"
        }
    }
    set previous $lane
}
set lane_top [[[lindex $lanes 0] getBBox] yMax]
set north_band [microns [expr {[$core yMax] - $lane_top}]]
puts [format "North band %.1f um" $north_band]
if {$north_band < 40.0} {
    fail "north band is $north_band um"
}

# LATENCY SRAMS
set srams [insts_of $sram]
set east_edge [[[lindex $lanes end] getBBox] xMax]
set east_region [microns [expr {[$core xMax] - $east_edge}]]
puts [format "East region %.1f um" $east_region]
if {[llength $srams] != 3} {
    fail "[llength $srams] latency SRAMs instead of 3"
}
# R90 turns the pin edge east, away from u_lane3, and every pin channel must
# hold its SRAM's read registers.
set previous_right $east_edge
foreach memory $srams {
    set box [$memory getBBox]
    if {[$memory getOrient] ne "R90"} {
        fail "[$memory getName] is [$memory getOrient], not R90 with its pins facing east"
    }
    if {[$box yMin] != [$core yMin]} {
        fail "[$memory getName] does not stand on the south edge of the core"
    }
    set space [microns [expr {[$box xMin] - $previous_right}]]
    if {$previous_right == $east_edge && $space < 4.0} {
        fail "[$memory getName] is $space um from u_lane3, inside the row halos"
    } elseif {$previous_right != $east_edge && $space < 20.0} {
        fail "pin channel west of [$memory getName] is $space um"
    }
    set previous_right [$box xMax]
}
if {[llength $srams] > 0} {
    set space [microns [expr {[$core xMax] - $previous_right}]]
    if {$space < 20.0} {
        fail "pin channel east of the last SRAM is $space um"
    }
}

# EAST BUSES OF THE LAST LANE
# Only TopMetal1 crosses the turned SRAMs north to south, so the energy and
# coefficient pins on the east edge of u_lane3 must lie above them.
if {[llength $srams] > 0} {
    set sram_top 0
    foreach memory $srams {
        set sram_top [expr {max($sram_top, [[$memory getBBox] yMax])}]
    }
    set last_lane [lindex $lanes end]
    set lane_box [$last_lane getBBox]
    set low_pins 0
    set checked 0
    foreach iterm [$last_lane getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(energy_out|energy_strobe_out|energy_valid_out|coef_req_in|coef_resp_out)} $name]} continue
        incr checked
        set box [$iterm getBBox]
        if {[$box xMax] < [$lane_box xMax] - [ord::microns_to_dbu 1.0]} {
            fail "u_lane3 pin $name is not on its east edge"
        } elseif {[$box yMin] < $sram_top} {
            incr low_pins
        }
    }
    if {$checked != 337} {
        fail "$checked energy and coefficient pins of u_lane3 found instead of 337"
    }
    if {$low_pins} {
        fail "$low_pins energy and coefficient pins of u_lane3 lie below the top of the latency SRAMs"
    }
    puts [format "u_lane3 east buses: %d pins above the SRAMs' top at %.2f um" $checked [microns $sram_top]]
}

# KEEP-OUTS
# No standard cell may lie over a lane or between u_lane3 and the first SRAM,
# and only the tie cells of the lanes' unused west inputs may lie in a
# channel.
set cell_area 0
set sram_area 0
set keep_outs {}
foreach lane $lanes {
    set box [$lane getBBox]
    lappend keep_outs [list lane [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
for {set index 1} {$index < [llength $lanes]} {incr index} {
    set west [[lindex $lanes [expr {$index - 1}]] getBBox]
    set east [[lindex $lanes $index] getBBox]
    lappend keep_outs [list channel [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
if {[llength $srams] > 0} {
    set first [[lindex $srams 0] getBBox]
    lappend keep_outs [list "gap west of the SRAMs" $east_edge [$first yMin] [$first xMin] [$first yMax]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        if {[$master getName] eq $sram} {
            set sram_area [expr {$sram_area + [$box getDX] * [$box getDY]}]
        }
        continue
    }
    if {[$master isFiller] || [string match sg13g2_decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$box getDX] * [$box getDY]}]
    if {$stage ne "place"} continue
    foreach area $keep_outs {
        lassign $area kind left bottom right top
        if {$kind eq "channel" && [string match sg13g2_tie* [$master getName]]} continue
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            fail "[$inst getName] lies over a $kind"
            break
        }
    }
}

# UTILIZATION
# Top cells and latency SRAMs over the core less the lanes and channels. The
# starting figure is held on the floorplan, before the flow adds buffers.
set free [expr {double([$core dx]) * [$core dy] - $lane_area - $channel_area}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $free}]
puts [format "Utilization %.1f%%" $utilization]
if {$stage eq "floorplan" && abs($utilization - 54.0) > 1.0} {
    fail "starting utilization [format %.1f $utilization]% is not 54%"
}

# The starting figure of both levels is counted after scan replacement
if {$stage eq "floorplan"} {
    set plain 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $name] && ![string match sg13g2_sdf* $name]} {
            incr plain
        }
    }
    if {$plain > 0} {
        fail "starting utilization counted on a database with $plain flops without scan"
    }
}

# PIN SIDES
proc side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
foreach {pattern expected} {
    adc_* west  scan_in* west
    ttc_* north  clk north  rst_n north  scan_en north  test_mode north
    apb_* north  pclk north  presetn north
    eng_* east  ro_* east  scan_out* east
} {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [side $bterm] ne $expected} {
            fail "[$bterm getName] is on the [side $bterm] edge, not $expected"
        }
    }
}

# READ DATA PINS
# Each ro_data bit leaves level with its A_DOUT pin on the last SRAM.
if {[llength $srams] > 0} {
    set last_sram [lindex $srams end]
    for {set bit 0} {$bit < 64} {incr bit} {
        set port [[$block findBTerm "ro_data\[$bit\]"] getBBox]
        set pin [[$last_sram findITerm "A_DOUT\[$bit\]"] getBBox]
        set offset [microns [expr {abs(([$port yMin] + [$port yMax]) - ([$pin yMin] + [$pin yMax])) / 2}]]
        if {$offset > 1.0} {
            fail "ro_data\[$bit\] is $offset um from the height of its A_DOUT pin"
        }
    }
}

# ROUTING LAYERS
# Signals stop at TopMetal1, and TopMetal2 carries power only.
set config [open flow/top/config.mk]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER = TopMetal1$} $settings]} {
    fail "the flow does not stop signal routing at TopMetal1"
}

# SCAN CHAINS
# Each chain is traced from its scan input through SCD and Q, and through the
# lanes' own chains, to its scan output. Buffers and delay cells that the flow
# added on the way are passed through.
proc scan_sinks {net chain} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {$master eq "vattern_lane" && $pin eq "scan_in\[$chain\]"} {
            lappend found [list lane $inst]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            if {[$iterm isInputSignal]} {
                foreach iterm_out [$inst getITerms] {
                    if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
                        lappend found {*}[scan_sinks [$iterm_out getNet] $chain]
                    }
                }
            }
        }
    }
    return $found
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BAD CASE
# With CHECK_SWAP_SEGMENTS set, the west strip segment of chain 0 is moved
# behind u_lane2 in this session's copy of the database. The chain then runs
# from u_lane2 back to the west strip and on to u_lane3, which only the
# westward limit below can catch.
if {$stage eq "place" && [info exists ::env(CHECK_SWAP_SEGMENTS)] && [llength $lanes] == 4} {
    lassign [lindex [scan_sinks [[$block findBTerm "scan_in\[0\]"] getNet] 0] 0] kind head
    if {$kind ne "flop"} {
        fail "chain 0 starts on no top flop, so its west segment cannot be moved"
    } else {
        set head_pin [$head findITerm SCD]
        set head_net [$head_pin getNet]
        set lane0_input [[lindex $lanes 0] findITerm "scan_in\[0\]"]
        set tail_net [$lane0_input getNet]
        set lane3_input [[lindex $lanes 3] findITerm "scan_in\[0\]"]
        set lane2_net [$lane3_input getNet]
        $lane0_input disconnect
        $lane0_input connect $head_net
        $head_pin disconnect
        $head_pin connect $lane2_net
        $lane3_input disconnect
        $lane3_input connect $tail_net
        puts "Chain 0: west strip segment moved behind u_lane2"
    }
}

# A flop in the north band above a lane is linked on the nearer side of that
# lane, so a chain may step back west by up to half a lane. Half the lane
# pitch allows that, and a chain that returns to an earlier strip or gap
# steps back much further.
if {[llength $lanes] > 1} {
    set west_limit [expr {([[[lindex $lanes 1] getBBox] xMin] - [[[lindex $lanes 0] getBBox] xMin]) / 2}]
} else {
    set west_limit 0
}

if {$stage eq "place"} {
    set clk_flops {}
    foreach cell [all_registers -clock clk -edge_triggered -cells] {
        lappend clk_flops [[sta::sta_to_db_inst $cell] getName]
    }
    set pclk_flops {}
    foreach cell [all_registers -clock pclk -edge_triggered -cells] {
        lappend pclk_flops [[sta::sta_to_db_inst $cell] getName]
    }
    set on_chain {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set lanes_passed {}
        set reached 0
        lassign [box_center [[$block findBTerm "scan_in\[$chain\]"] getBBox]] from_x from_y
        set from "scan_in\[$chain\]"
        set wire 0
        set longest_west 0
        while {$net ne "NULL" && !$reached} {
            set sinks [scan_sinks $net $chain]
            if {[llength $sinks] != 1} {
                fail "chain $chain branches or stops after [llength $flops] flops ([llength $sinks] sinks)"
                break
            }
            lassign [lindex $sinks 0] kind object
            switch $kind {
                port {
                    set reached 1
                    set to_box [$object getBBox]
                    set next_box $to_box
                }
                flop {
                    lappend flops [$object getName]
                    set net [[$object findITerm Q] getNet]
                    set to_box [$object getBBox]
                    set next_box $to_box
                }
                lane {
                    lappend lanes_passed [$object getName]
                    set output [$object findITerm "scan_out\[$chain\]"]
                    set net [$output getNet]
                    set to_box [[$object findITerm "scan_in\[$chain\]"] getBBox]
                    set next_box [$output getBBox]
                }
            }
            set to [$object getName]
            lassign [box_center $to_box] to_x to_y
            set wire [expr {$wire + abs($to_x - $from_x) + abs($to_y - $from_y)}]
            set step_west [expr {$from_x - $to_x}]
            set longest_west [expr {max($longest_west, $step_west)}]
            if {$step_west > $west_limit} {
                fail [format "chain %d steps %.1f um west from %s to %s, over the limit of %.1f um" \
                    $chain [microns $step_west] $from $to [microns $west_limit]]
            }
            set from $to
            lassign [box_center $next_box] from_x from_y
        }
        if {!$reached} {
            fail "chain $chain does not reach scan_out\[$chain\]"
        }
        set domain [expr {$chain == 7 ? $pclk_flops : $clk_flops}]
        foreach flop $flops {
            if {$flop ni $domain} {
                fail "chain $chain holds $flop of the other clock"
            }
        }
        if {[llength $flops] > 0 && [string match *stage1* [lindex $flops end]]} {
            fail "chain $chain ends on the synchronizer stage [lindex $flops end]"
        }
        set expected {}
        if {$chain < 7} {
            set expected [lmap lane $lanes {$lane getName}]
        }
        if {$lanes_passed ne $expected} {
            fail "chain $chain passes the lanes {$lanes_passed}"
        }
        lappend on_chain {*}$flops
        puts [format "Chain %d: %d top flops, lanes {%s}, %.0f um of wire, longest step west %.1f um" \
            $chain [llength $flops] $lanes_passed [microns $wire] [microns $longest_west]]
    }
    # Spare flops stay off the chains with their scan enable tied low.
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {[string match spare_*_flop [$inst getName]]} {
            set enable [[$inst findITerm SCE] getNet]
            if {[$inst getName] in $on_chain || $enable eq "NULL" || ![string match spare_*_lo* [$enable getName]]} {
                fail "spare flop [$inst getName] is chained or its scan enable is not tied"
            }
            incr spare_flops
        } elseif {[$inst getName] ni $on_chain} {
            fail "[$inst getName] is on no chain"
        }
    }
    puts "Spare flops: $spare_flops, none on a chain"
}

if {$failures > 0} {
    puts "Top floorplan check: $failures failures"
    exit 1
}
puts "Top floorplan check passed"
