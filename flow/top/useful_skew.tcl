# USEFUL SKEW AT SETUP ENDPOINTS
# The ECO's last setup step after sizing: an endpoint below the margin gets
# its clock later, by buffers (clock_balance.tcl's buffer) in front of its
# clock pin, as far as the paths that it starts and the hold checks that
# move with it allow. Each buffer adds about one step of delay at each
# corner, and the room is counted in whole steps at each. Hold is allowed
# down to a floor below the hold repair's margin: the repair that follows
# restores the margin with delay cells, which is the trade that useful skew
# makes.
#
# The endpoints are registers' data inputs and clock gates' enable inputs.
# A clock gate's clock moves every register behind it, so their output
# setup and input hold bound its delay too. Gates come first, so that a
# register behind a moved gate is judged on its new clock.
#
# The margin is the flat one: in run top-route-8 every ro_ready path timed
# 0.112 ns worse in flat timing than in the top alone, because flat timing
# counts the input budget from a lane register whose late clock arrival
# stands further above its mean (a property of the mean-arrival reference,
# not of a path), so the ECO asks for the sign-off margin plus that.
#
# Needs clock_balance.tcl, the design with both corners and the SDC read.

namespace eval useful_skew {
    variable steps {}
}

# Registers clocked through a net of the tree, through buffers, inverters
# and further gates.
proc useful_skew::registers_below {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[clock_balance::is_register $inst]} {
            if {[[$load getMTerm] getName] eq "CLK"} {
                lappend found $inst
            }
        } elseif {[clock_balance::is_tree_cell $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Slack at a pin of an instance, at one corner or at all ("").
proc useful_skew::slack_of {name pin side {corner ""}} {
    set found [sta::find_pin "[string map {\\ {}} $name]/$pin"]
    if {$found eq ""} {
        return ""
    }
    if {$corner eq ""} {
        return [get_property $found slack_$side]
    }
    set ends [find_timing_paths -to $found -path_delay $side -scenes $corner]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

# Whole buffers that a register's own checks allow before its clock: setup
# at its output less the setup margin, in slow steps; hold at its data and
# scan-enable inputs, at each corner in that corner's steps, down to the hold
# floor. The scan data input is left to the hold repair that follows, which
# mends a shift path with a delay cell on that path alone. An unconstrained
# pin reads as no slack and limits nothing.
proc useful_skew::room {inst setup_margin hold_floor} {
    variable steps
    set name [$inst getName]
    set room 1000
    set outputs [slack_of $name Q max]
    if {$outputs ne ""} {
        set room [expr {min($room, int(floor(($outputs - $setup_margin) / [dict get $steps slow])))}]
    }
    foreach input {D SCE} {
        dict for {corner step} $steps {
            set hold [slack_of $name $input min $corner]
            if {$hold ne ""} {
                set room [expr {min($room, int(floor(($hold - $hold_floor) / $step)))}]
            }
        }
    }
    return $room
}

# Buffers for an endpoint: enough slow steps to reach the margin, as far as
# the room allows.
proc useful_skew::buffers {setup setup_margin room} {
    variable steps
    set wanted [expr {int(ceil(($setup_margin - $setup) / [dict get $steps slow] - 1e-6))}]
    return [expr {max(0, min($wanted, $room))}]
}

proc useful_skew::add {clock_pin buffers} {
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
        return 0
    }
    for {set i 0} {$i < $buffers} {incr i} {
        clock_balance::insert_before $clock_pin
    }
    return $buffers
}

# steps: one buffer's delay at each corner, as {slow 0.11 fast 0.06}.
proc useful_skew::run {corner_steps setup_margin hold_floor} {
    variable steps $corner_steps
    set gates 0
    set registers 0
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set setup [slack_of $name GATE max]
        if {$setup eq "" || $setup >= $setup_margin} continue
        set room 1000
        dict for {corner step} $steps {
            set hold [slack_of $name GATE min $corner]
            if {$hold ne ""} {
                set room [expr {min($room, int(floor(($hold - $hold_floor) / $step)))}]
            }
        }
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL"} continue
        foreach register [registers_below [$output getNet]] {
            set room [expr {min($room, [room $register $setup_margin $hold_floor])}]
        }
        set count [buffers $setup $setup_margin $room]
        if {$count == 0} continue
        set count [add [sta::find_pin "[string map {\\ {}} $name]/CLK"] $count]
        if {$count == 0} continue
        incr added $count
        incr gates
        utl::info FLW 933 [format "Useful skew: gate %s (setup %.3f ns, room %d buffers) clocked %d buffers later." \
            $name $setup $room $count]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![clock_balance::is_register $inst]} continue
        set name [$inst getName]
        set setup [slack_of $name D max]
        if {$setup eq "" || $setup >= $setup_margin} continue
        set count [buffers $setup $setup_margin [room $inst $setup_margin $hold_floor]]
        if {$count == 0} continue
        set count [add [sta::find_pin "[string map {\\ {}} $name]/CLK"] $count]
        incr added $count
        incr registers [expr {$count > 0}]
    }
    utl::info FLW 932 "Useful skew: $gates clock gates and $registers registers clocked later, $added buffers added."
}
