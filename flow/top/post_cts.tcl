source [file join [file dirname [info script]] move_to_band.tcl]

# SRAM CLOCK
# The latency SRAMs are clocked ahead of the registers. Their read path
# (7.1 ns in the macro) gains the margin, and their 0.97 ns data hold time
# then needs no delay cells. Delay buffers that reach only SRAM clock pins
# are removed. Lane branches keep theirs, because they balance the lane
# registers.
proc reaches_only_srams {inst} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set sink [$iterm getInst]
        if {[string match RM_IHPSG13_* [[$sink getMaster] getName]]} continue
        if {[string match delaybuf_* [$sink getName]] && [reaches_only_srams $sink]} continue
        return 0
    }
    return 1
}

set sram_delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]] && [reaches_only_srams $inst]} {
        lappend sram_delay_buffers [$inst getName]
    }
}
utl::info FLW 922 "Removing [llength $sram_delay_buffers] delay buffers from the SRAM clock branches."
if {[llength $sram_delay_buffers]} {
    remove_buffers {*}$sram_delay_buffers
}

# REGISTER TREE ROOT
# The tree builder delays the whole register tree by a chain of buffers at
# its root to meet the latency that it expects at the macros, 20 buffers or
# about 2 ns at the slow corner (run top-route-5), and the balance below then
# raised the lanes to the registers again. Every nanosecond of insertion
# costs the port budgets about 0.05 ns of derate, so the chain is removed and
# the balance below raises whichever side comes early.
proc on_register_root {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    if {[string match clkbuf_regs_* [$load getName]]} {
        return 1
    }
    return [expr {[string match delaybuf_* [$load getName]] && [on_register_root $load]}]
}

set root_delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]] && [on_register_root $inst]} {
        lappend root_delay_buffers [$inst getName]
    }
}
utl::info FLW 926 "Removing [llength $root_delay_buffers] delay buffers from the register tree's root."
if {[llength $root_delay_buffers]} {
    remove_buffers {*}$root_delay_buffers
}

# CLOCK FANOUT
# At this buffer distance the smaller gated trees get no buffer between the
# root and the last level, so a root can drive 16. Its loads are split by x
# into groups of eight, each behind a buffer of its own.
set split 0
foreach driver [get_cells clkbuf_*] {
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= 8} continue
    set placed {}
    foreach pin $loads {
        lappend placed [list $pin {*}[[[sta::sta_to_db_pin $pin] getInst] getLocation]]
    }
    set placed [lsort -integer -index 1 $placed]
    for {set first 0} {$first < [llength $placed]} {incr first 8} {
        set group [lrange $placed $first [expr {$first + 7}]]
        set x 0
        set y 0
        foreach load $group {
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        set count [llength $group]
        set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
        insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins [lmap load $group {lindex $load 0}] \
            -location $location -buffer_name clkbuf_split_$split -net_name clk_split_$split
        incr split
    }
}
utl::info FLW 923 "Inserted $split clock buffers where a tree buffer drove more than eight."

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again first.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# CLOCK BALANCE
# Early leaves and lanes are raised to the 90th percentile of the sinks'
# arrival at the slow corner; buf_4 steps of about 0.11 ns, nothing added
# within 0.1 ns of the target (see clock_balance.tcl).
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::run $::env(TOP_LANE_SLOW_LIB) 0.9 0.11 0.1 5
move_to_band
detailed_placement
global_connect

# REPAIR AT BOTH CORNERS
estimate_parasitics -placement
repair_design_helper
move_to_band
repair_timing_helper
move_to_band

# HOLD
# The joint repair stops short on hold (RSZ-0064), and left -0.354 ns at the
# fast corner in run top-route-2. Hold is repaired once more on its own. With
# -allow_setup_violations that pass strung ten delay cells onto the path from
# u_lane3's energy strobe to the readout flags (-5.7 ns setup at global
# route), so it keeps setup whole.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
move_to_band
detailed_placement
global_connect
