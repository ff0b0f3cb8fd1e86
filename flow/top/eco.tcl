# ROUTED ECO
# The last setup, hold, slew and load misses of the routed top are repaired
# on the routed database, timed with extracted parasitics at both corners:
# fillers out, repair, legalization, the wires of every net whose pins were
# touched destroyed, incremental global and detailed routing, fillers back.
#
# Environment: ECO_IN (routed database with fillers), ECO_SPEF (its
# parasitics), ECO_OUT, ANTENNA_PINS, TOP_SDC,
# TOP_FUNC_SDC, TOP_LANE_VIEWS, FILL_CELLS, HOLD_MARGIN, SETUP_MARGIN.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set views $::env(TOP_LANE_VIEWS)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $views/vattern_lane_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/vattern_lane_fast.lib
read_db $::env(ECO_IN)

set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join [file dirname [info script]] .. common extract_corners.tcl]
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source [file join [file dirname [info script]] .. common fastroute.tcl]
source [file join [file dirname [info script]] grt_adjust.tcl]

# The platform's don't-use list, as the flow's stages set it.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]

# Snapshot of the placement, to find what the repair touches.
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Wires of every net whose pins changed or whose cells moved or resized
# since the snapshot.
proc destroy_touched_wires {before label} {
    lassign $before cells_before nets_before
    lassign [snapshot] cells_after
    set touched {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            dict set touched $name 1
        }
    }
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        set hit 0
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            lappend pins "$inst_name/[[$iterm getMTerm] getName]"
            if {[dict exists $touched $inst_name]} {
                set hit 1
            }
        }
        set name [$net getName]
        if {!$hit && [dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort $pins]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    utl::info FLW 941 "ECO $label: [dict size $touched] cells added, moved or resized; wires of $destroyed nets destroyed."
}

# After an edit of the netlist the timer's worst slack and total keep
# required times of 0 on the pins that it timed again: after the useful-skew
# buffer of run release-1 an unconnected dummy load's output read -7.747 ns,
# with no path failing. Required times are found again first.
proc report_slack {label} {
    sta::find_requireds
    foreach corner {slow fast} {
        utl::info FLW 940 [format "%s %-5s setup %7.3f tns %8.3f  hold %7.3f tns %8.3f" $label $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
}

# Parasitics of the routed input, extracted in a session of their own
# (extract_spef.tcl), for each corner.
read_every_corner $::env(ECO_SPEF)
report_slack "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The snapshot comes first, so that the decaps put back count as untouched.
source [file join [file dirname [info script]] .. common decaps.tcl]
set before [snapshot]
set decaps [decaps::save]
remove_fillers

global_route -start_incremental
source [file join [file dirname [info script]] move_to_band.tcl]

# DANGLING BUFFERS
# In run top-route-5 timing-driven placement put a buffer between a scan
# output's tie cell and its port buffer, and the scan stitch then removed
# the tie alone: the two buffers stayed with an undriven input (sign-off
# structure, undriven place6141.A). A buffer whose input nothing drives is
# removed, and so, in turn, is every buffer left behind it.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        set input_net [[$inst findITerm A] getNet]
        if {$input_net ne "NULL" && [llength [$input_net getBTerms]]} continue
        set driven 0
        if {$input_net ne "NULL"} {
            foreach iterm [$input_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driven 1
                }
            }
        }
        if {$driven} continue
        set output_net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        foreach net [list $input_net $output_net] {
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr removed
        set found 1
    }
}
utl::info FLW 946 "ECO: $removed buffers with an undriven input removed."

# CLOCK BALANCE ON EXTRACTED PARASITICS
# The tree was balanced on estimates; on the routed top of run top-route-4
# some free leaves of the framer, readout and latency buffer came 0.6 ns
# before the registers' mean, which the port-skew limit does not allow. One
# round raises them on the extracted figures. No register's data input is
# pushed below the hold margin, because the repair below times the new
# buffers' nets without wire: in run release-1 a balance chain in front of
# the ttc pin registers' leaf left the capture clock 0.03 ns later at
# sign-off than the hold repair saw it.
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::buffer_far_sinks 300.0
clock_balance::run $::env(TOP_LANE_VIEWS)/vattern_lane_slow.lib 0.9 0.11 0.1 1 keep [list $::env(HOLD_MARGIN) 0.06]

# The port budgets count from the mean clock arrival, which the SDC reads when
# it is sourced. After the balance it is read again: in run top-route-5 the
# ECO kept the mean from before its 35 clock buffers and reported +0.156 ns
# on ro_ready where sign-off, with the new mean, read -0.037 ns.
source $::env(TOP_SDC)

# A net that stays over its slew or capacitance limit gets a buffer beside
# its driver, which then drives only that buffer. In run release-3 a nor4_2
# drove a net through the pin channels on both sides of an SRAM (2.85 ns of
# slew against 2.51); it was over the limit on the routed database, and the
# repair above left it, since no larger cell has the footprint.
proc buffer_limit_violators {buffer_cell} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set report [utl::teeStringEnd]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nets {}
    foreach line [split $report \n] {
        if {![string match "*(VIOLATED)*" $line]} continue
        if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $line -> name]} {
            error "ECO: unread line of the limit report: $line"
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "ECO: no single pin $name in the limit report"
        }
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
    }
    set count 0
    dict for {name net} $nets {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            utl::warn FLW 948 "ECO: net $name over a limit has [llength $drivers] drivers; left as it is."
            continue
        }
        set inst [[sta::sta_to_db_pin $drivers] getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
            utl::warn FLW 948 "ECO: net $name over a limit is driven by [$inst getName]; left as it is."
            continue
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $buffer_cell -net $net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_limit_buffer
        incr count
    }
    utl::info FLW 949 "ECO: $count nets over their slew or capacitance limit buffered at the driver."
}

# REPAIR ON EXTRACTED PARASITICS
# A net that the repair creates or reconnects has no extracted parasitics
# and is timed without wire, so buffering looks better here than it routes:
# in run top-route-4 the repair reported -0.08 ns and the rerouted top read
# -1.24. Setup is therefore repaired by sizing alone, which keeps every net
# and its parasitics; load and slew limits by the flow's repair, which
# resizes first and buffers only what sizing cannot mend.
# The buffers that the repair adds split routed nets whose load it sees
# without wire, so it picks the smallest. In run release-5 such a buf_1 took
# over two SRAM pins and five antenna diodes of a fanout-split net and gave
# 1.10 ns of slew after routing (at most 0.60), so every buffer that the
# repair adds is given the strongest one.
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
repair_design -match_cell_footprint
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst swapMaster $strong]} {
        error "ECO: [$inst getName] cannot take [$strong getName]"
    }
    incr upsized
}
utl::info FLW 963 "ECO: $upsized buffers added by the repair given [$strong getName]."
buffer_limit_violators sg13g2_buf_8
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -match_cell_footprint \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
report_slack "sized"

# Useful skew where sizing was not enough (clock_balance.tcl).
clock_balance::skew_endpoints 0.11 $::env(SETUP_MARGIN) 0.1
report_slack "skewed"
# Clock reconvergence pessimism is removed throughout, as sign-off's reports
# show it. Timed without it at a 0.08 ns margin (run top-route-4), 1,805
# endpoints asked for 1,551 delay cells, and the detailed route had 1,430
# faults left after ten iterations.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -match_cell_footprint -verbose

# LISTED ANTENNA DIODES
# Beside the SRAM pins of flow/top/antenna_pins.txt, which the stricter
# antenna deck flagged (flow/common/antenna_diodes.tcl). Their nets lose their
# wires with the other touched nets below.
source [file join [file dirname [info script]] .. common antenna_diodes.tcl]
place_listed_diodes $::env(ANTENNA_PINS) antenna_eco

move_to_band
detailed_placement
check_placement
decaps::restore $decaps
global_connect

destroy_touched_wires $before repair

# The new hold cells crowd the west strip; the detailed router clears the
# residue of global overflow.
global_route -end_incremental -allow_congestion
set route_args [list \
    -droute_end_iter 64 -verbose 1 -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt]

# In run top-route-4 the detailed router refused the wires of 42 nets at
# SRAM, lane and port pins (DRT-1010, non-orthogonal wire) after the ECO had
# extracted parasitics in its own session, which drops the router's patches.
# Extraction now runs apart (extract_spef.tcl). Should the router still
# refuse a net, that net loses its wires and gets a new global route, and the
# router starts again.
proc route_with_retry {route_args} {
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set nets {}
        foreach {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $log] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                dict set nets $name $net
            }
        }
        if {![dict size $nets]} {
            error $message
        }
        utl::info FLW 942 "ECO: [dict size $nets] nets refused by the detailed router lose their wires."
        global_route -start_incremental
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
    }
    error "ECO: the detailed router still refuses wires after three attempts"
}

route_with_retry $route_args

# CLOCK TRUNK
# The detailed router also rips up and reroutes wires that the ECO did not
# touch. On the first routed top with the trunk it moved 660 um of
# clk_trunk_east from Metal5 to Metal3 and left two stations unjoined, with
# 0 violations reported (an open at sign-off). After each detailed route the
# trunk is read by the own check (scripts/clock_trunk_wires.py) from a copy
# of the database, and a trunk net that it finds open or off Metal5 loses
# its wires, gets a new global route on the clock layers and is routed again.
set ::trunk_check [file normalize [file join [file dirname [info script]] .. .. scripts clock_trunk_wires.py]]

proc trunk_nets_off_rule {label} {
    set copy [file rootname $::env(ECO_OUT)]_trunk_$label.odb
    write_db $copy
    catch {exec env TRUNK_DB=$copy openroad -python -no_init -exit $::trunk_check} report
    file delete $copy
    set nets {}
    foreach line [split $report \n] {
        if {[regexp {^(clk_trunk_\S+): (open|\d+% of its wire)} $line -> name]} {
            dict set nets $name 1
        }
    }
    if {![string match "*CLOCK TRUNK WIRES PASS*" $report] && ![dict size $nets]} {
        error "ECO: the clock trunk check failed without naming a net:\n$report"
    }
    utl::info FLW 947 "ECO $label: [dict size $nets] trunk nets off their rule [dict keys $nets]."
    return [dict keys $nets]
}

proc repair_trunk {label route_args} {
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        set broken [trunk_nets_off_rule ${label}_$attempt]
        if {![llength $broken]} {
            return
        }
        global_route -start_incremental
        foreach name $broken {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
        route_with_retry $route_args
    }
    if {[llength [trunk_nets_off_rule ${label}_final]]} {
        error "ECO: clock trunk nets stay off their rule after three routes"
    }
}

repair_trunk repair $route_args

# ANTENNA ROUND
# In run top-route-4 the ECO's reroute left 11 nets over the antenna ratio,
# and a round of diodes followed by a plain detailed route stopped on
# congested guides (DRT-0352) with 96 nets open, because the repaired nets
# kept the guides of their old route. Here every net that the diodes or
# their legalization touch loses its wires and gets a global route of its
# own before the detailed router runs again.
#
# In run release-3 that round ran the global router's repair_antennas, which
# judges the global routes: it put a diode on the one net over the ratio
# (237 on Metal2 at scan_out_buffer5/A) far from the pin, and the net stayed
# over. Each round now puts a diode beside every pin that the check on the
# detailed routes names, up to three rounds.
for {set round 0} {$round < 3} {incr round} {
    set report [file rootname $::env(ECO_OUT)]_antennas_$round.log
    set antenna_nets [check_antennas -report_file $report]
    utl::info FLW 945 "ECO: $antenna_nets nets over the antenna ratio after detailed route $round."
    if {$antenna_nets == 0} break
    set pins [antenna_report_pins $report]
    if {![llength $pins]} {
        error "ECO: $antenna_nets nets over the antenna ratio, and no pin in $report"
    }
    set before_diodes [snapshot]
    global_route -start_incremental
    set count 0
    foreach iterm $pins {
        place_diode $iterm antenna_eco_r${round}_$count
        incr count
    }
    detailed_placement
    check_placement
    global_connect
    destroy_touched_wires $before_diodes antennas_$round
    global_route -end_incremental -allow_congestion
    route_with_retry $route_args
    repair_trunk antennas_$round $route_args
}
set antenna_nets [check_antennas -report_file [file rootname $::env(ECO_OUT)]_antennas.log]
if {$antenna_nets > 0} {
    utl::warn FLW 951 "ECO: $antenna_nets nets stay over the antenna ratio after three rounds of diodes."
}
source [file join [file dirname [info script]] .. common fill.tcl]
fill_gaps $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the closing extraction, which would drop
# the router's patches.
write_db $::env(ECO_OUT)
extract_every_corner $platform/rcx_patterns.rules [file rootname $::env(ECO_OUT)]_out.spef
report_slack "eco"
report_check_types -max_slew -max_capacitance -max_fanout -violators
