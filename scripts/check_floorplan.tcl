set failures 0
proc miss {text} {
    global failures
    puts "MISS: $text"
    incr failures
}

# FLOW SETTINGS
set settings [dict create]
set file [open $::env(LANE_CONFIG)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

set expected {
    LANE_WIDTH 830
    LANE_ROWS 343
    MIN_ROUTING_LAYER Metal2
    MAX_ROUTING_LAYER TopMetal1
    SCAN_CHAINS 7
}
dict for {name value} $expected {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
        miss "setting $name must be $value"
    }
}
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
if {$halo_x >= 40 || $halo_y >= 40} {
    miss "the platform's 40 um halo does not fit the band or the side gaps"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
set core [$block getCoreArea]

# A deliberately turned SRAM, to show that the check catches it.
if {[info exists ::env(CHECK_ROTATE)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match *$::env(CHECK_ROTATE)* [$inst getName]]} {
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setOrient R90
            $inst setPlacementStatus $status
        }
    }
}

# OUTLINE
if {abs([um [$die dx]] - 830.0) > 0.01 || abs([um [$die dy]] - 1307.88) > 0.01} {
    miss "lane die is [um [$die dx]] x [um [$die dy]] um, not 830 x 1307.88 um"
}

# UTILIZATION
# Cells and SRAMs over the core. Fill, decap and taps are not counted.
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        if {[string match sg13g2_decap* [$master getName]] || [string match sg13g2_fill* [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}
set placed [utilization $block]
puts [format "Utilization: %.2f%% as placed" $placed]

# Both levels count their starting utilization after scan replacement, so
# every flop of that database must be a scan flop. The lane misses its 52%
# there, and the README lists the miss. The figure before scan replacement,
# on 2_1_floorplan, is printed beside it.
proc plain_flops {block} {
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $name] && ![string match sg13g2_sdf* $name]} {
            incr count
        }
    }
    return $count
}
set start_stage 2_floorplan
if {[info exists ::env(CHECK_START_STAGE)]} {
    set start_stage $::env(CHECK_START_STAGE)
}
foreach {stage basis} [list 2_1_floorplan "before scan replacement" $start_stage "at the start, after scan replacement"] {
    set file [file join [file dirname $::env(CHECK_DB)] $stage.odb]
    if {![file exists $file]} {
        miss "no $stage database beside [file tail $::env(CHECK_DB)]"
        continue
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    set start_block [[$database getChip] getBlock]
    puts [format "Utilization: %.2f%% %s (%s)" [utilization $start_block] $basis $stage]
    if {$basis ne "before scan replacement" && [plain_flops $start_block] > 0} {
        miss "starting utilization counted on $stage, which holds [plain_flops $start_block] flops without scan"
    }
}

# SRAMS
set srams [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach role {taps_a taps_b coef} {
        if {[string match *$role* [$inst getName]]} {
            dict set srams $role $inst
        }
    }
}
foreach {role orient} {taps_a R0 taps_b MX coef MX} {
    if {![dict exists $srams $role]} {
        miss "no SRAM for $role"
        continue
    }
    set inst [dict get $srams $role]
    if {[$inst getOrient] ne $orient} {
        miss "[$inst getName] is [$inst getOrient], not $orient"
    }
}
if {[dict size $srams] == 3} {
    set taps_a [[dict get $srams taps_a] getBBox]
    set taps_b [[dict get $srams taps_b] getBBox]
    set coef [[dict get $srams coef] getBBox]
    if {[$taps_a yMax] != [$core yMax]} {
        miss "taps A is not at the north edge of the core"
    }
    if {[$coef yMin] != [$core yMin]} {
        miss "the coefficient SRAM is not at the south edge of the core"
    }
    set band [um [expr {[$taps_b yMin] - [$coef yMax]}]]
    if {$band < 45 || $band > 55} {
        miss "the band between the southern SRAMs is $band um, not about 50 um"
    }
    set logic_bottom [$taps_b yMax]
    set logic_top [$taps_a yMin]
}

# KEEP-OUTS
# Every SRAM carries the halo of the settings, and no cell lies within it.
set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
    }
}
dict for {role inst} $srams {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $halo_x || [um [$halo xMax]] < $halo_x \
            || [um [$halo yMin]] < $halo_y || [um [$halo yMax]] < $halo_y} {
        miss "[$inst getName] has no halo of $halo_x by $halo_y um"
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - round($halo_x * $dbu)}]
    set right [expr {[$box xMax] + round($halo_x * $dbu)}]
    set bottom [expr {[$box yMin] - round($halo_y * $dbu)}]
    set top [expr {[$box yMax] + round($halo_y * $dbu)}]
    set inside 0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
            incr inside
        }
    }
    if {$inside} {
        miss "$inside cells lie within the keep-out of [$inst getName]"
    }
}

# PINS
proc side {pin_box die} {
    if {[$pin_box xMin] == [$die xMin]} { return west }
    if {[$pin_box xMax] == [$die xMax]} { return east }
    if {[$pin_box yMax] == [$die yMax]} { return north }
    if {[$pin_box yMin] == [$die yMin]} { return south }
    return inside
}
set sides {
    west {sample_in* sample_strobe_in sample_run_in energy_in* coef_req_out* coef_resp_in* scan_in*}
    east {sample_out* sample_strobe_out sample_run_out energy_out* energy_strobe_out energy_valid_out
          coef_req_in* coef_resp_out* scan_out*}
    north {clk rst_n scan_en test_mode lane_id*}
}
set height [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    miss "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $edge }
        }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        miss "$name is not placed"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]} {
        miss "$name is on $layer, above TopMetal1"
    }
    set edge [side $box $die]
    if {$wanted eq ""} {
        miss "$name has no side in the floorplan"
    } elseif {$edge ne $wanted} {
        miss "$name is on the $edge edge, not the $wanted edge"
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set height $name $y
    if {$edge in {west east} && [info exists logic_bottom] && ($y < $logic_bottom || $y > $logic_top)} {
        miss "$name lies outside the logic band"
    }
}

# Output slot k on the east edge at the height of input slot k on the west edge.
proc bits {name count} {
    set names {}
    for {set i 0} {$i < $count} {incr i} { lappend names "$name\[$i\]" }
    return $names
}
set pairs [concat \
    [lmap west [bits sample_in 117] east [bits sample_out 117] {list $west $east}] \
    [lmap west [bits energy_in 144] east [bits energy_out 144] {list $west $east}] \
    [lmap west [bits coef_req_out 78] east [bits coef_req_in 78] {list $west $east}] \
    [lmap west [bits coef_resp_in 65] east [bits coef_resp_out 65] {list $west $east}] \
    [lmap west [bits scan_in 7] east [bits scan_out 7] {list $west $east}] \
    {{sample_strobe_in sample_strobe_out} {sample_run_in sample_run_out}}]
foreach pair $pairs {
    lassign $pair west east
    if {![dict exists $height $west] || ![dict exists $height $east]} continue
    if {[dict get $height $west] != [dict get $height $east]} {
        miss "$east is not at the height of $west"
    }
}

# SCAN CHAINS
# Each chain is traced from scan_in[c] through any buffers, flop by flop over
# SCD and Q, to scan_out[c].
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}
proc next_hops {net} {
    set hops {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend hops $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend hops $iterm
        } elseif {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend hops {*}[next_hops [$out getNet]]
                }
            }
        }
    }
    return $hops
}
set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
    if {[string match spare_*_flop [$inst getName]]} {
        lappend spare_flops $inst
        continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
        miss "[$inst getName] is not a scan flop"
        continue
    }
    lappend flops $inst
}
set chained [dict create]
set chains [dict get $settings SCAN_CHAINS]
for {set chain 0} {$chain < $chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set end "scan_out\[$chain\]"
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        miss "chain $chain has no scan_in"
        continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    while {1} {
        set hops [next_hops $net]
        if {[llength $hops] != 1} {
            miss "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $hops] ways)"
            break
        }
        set hop [lindex $hops 0]
        if {[string match *BTerm* $hop]} {
            if {[$hop getName] ne $end} {
                miss "chain $chain ends at [$hop getName]"
            }
            break
        }
        set last [$hop getInst]
        if {[dict exists $chained [$last getName]]} {
            miss "[$last getName] is on two chains or in a loop"
            break
        }
        dict set chained [$last getName] $chain
        incr length
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL"} {
            miss "chain $chain stops at [$last getName]"
            break
        }
    }
    puts "Chain $chain: $length flops"
    if {$last ne "" && [string match *sync*stage1* [$last getName]]} {
        miss "chain $chain ends on the synchronizer stage [$last getName]"
    }
}
# Every scan enable is driven from scan_en, through buffers at most.
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set unchained 0
set unenabled 0
foreach flop $flops {
    if {![dict exists $chained [$flop getName]]} { incr unchained }
    if {[source_port [[$flop findITerm SCE] getNet]] ne "scan_en"} { incr unenabled }
}
if {$unenabled} {
    miss "$unenabled flops take their scan enable from elsewhere than scan_en"
}
if {$unchained} {
    miss "$unchained of [llength $flops] flops are on no chain"
}
puts "Scan: [dict size $chained] of [llength $flops] flops on $chains chains"

# Spare flops stay off the chains with their scan enable tied low.
foreach flop $spare_flops {
    set enable [[$flop findITerm SCE] getNet]
    if {[dict exists $chained [$flop getName]] || $enable eq "NULL" || ![string match spare_*_lo* [$enable getName]]} {
        miss "spare flop [$flop getName] is chained or its scan enable is not tied"
    }
}
puts "Spare flops: [llength $spare_flops], none on a chain"

if {$failures} {
    puts "check_floorplan: $failures misses"
    exit 1
}
puts "check_floorplan: clean"
