# CLOCK BALANCE
# The tree builder puts the clock gates on the tree of the macros and
# balances them to the lanes' insertion, so that the subtree behind a gate
# comes on top; and it leaves single leaves early or late where a branch runs
# far (run top-route-2: leaves from 2.97 to 4.63 ns at the slow corner, with
# 1.1 ns between a readout entry's gated and free registers). Early leaves
# are raised here towards a target near the late end: a chain of buffers is
# put in front of the leaf buffer (or the lane's clock pin), one buffer for
# each step of delay that is missing. The lanes count with the insertion of
# their timing view.
#
# Needs the design loaded with both corners, the SDC read and the clock tree
# built. Arrivals are read at the slow corner (the largest delays).
namespace eval clock_balance {
    variable buffer sg13g2_buf_4
    variable count 0
    variable hold_limit {}
    variable hold_memo {}
}

# Mean clock arrival at the lane's registers from its pin, written beside its
# slow view (lane_views.tcl).
proc clock_balance::lane_insertion {lib_file} {
    set name [file rootname $lib_file].insertion
    if {![file readable $name]} {
        utl::error FLW 930 "No lane register insertion in $name."
    }
    set text [string trim [read [set f [open $name]]]]
    close $f
    if {![string is double -strict $text]} {
        utl::error FLW 930 "Unreadable lane register insertion in $name."
    }
    return $text
}

proc clock_balance::is_register {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Clock pins of registers, and the lanes' clock pins, by the instance that
# drives them. Each entry: driver instance name -> list of {pin arrival},
# pins as the timer's objects.
proc clock_balance::leaves {lane_insertion} {
    set leaves {}
    # The pclk tree (APB) is left alone.
    set pins [concat [all_registers -clock clk -clock_pins] [get_pins -hierarchical */clk]]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            set extra 0.0
        } elseif {[[$inst getMaster] getName] eq "vattern_lane"} {
            set extra $lane_insertion
        } else {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
            }
        }
        if {$driver eq ""} continue
        dict lappend leaves $driver [list $pin [expr {$arrival + $extra}]]
    }
    return $leaves
}

proc clock_balance::percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(([llength $sorted] - 1) * $fraction)}]]
}

# One buffer between the net of a pin and the pin, beside the pin.
proc clock_balance::insert_before {pin} {
    variable buffer
    variable count
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name clkbal_$count
    insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
    incr count
}

# Latest sink arrival below an instance of the tree (memoized per round).
# The database escapes brackets in names and the timer does not, so names
# are compared without the escapes.
proc clock_balance::latest_below {inst} {
    variable latest
    variable sink_arrival
    set name [$inst getName]
    if {[dict exists $latest $name]} {
        return [dict get $latest $name]
    }
    set value 0.0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set key [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {[string match RM_IHPSG13_* [[[$load getInst] getMaster] getName]]} {
                # The SRAMs are clocked early on purpose (see the clock tree
                # hook): a branch that reaches one is never raised whole.
                set value 1e9
            } elseif {[dict exists $sink_arrival $key]} {
                set value [expr {max($value, [dict get $sink_arrival $key])}]
            } elseif {[is_tree_cell [$load getInst]]} {
                set value [expr {max($value, [latest_below [$load getInst]])}]
            }
        }
    }
    dict set latest $name $value
    return $value
}

proc clock_balance::is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_slgcp* $master]
                  || [string match sg13g2_inv* $master]}]
}

proc clock_balance::input_pin {inst} {
    set master [[$inst getMaster] getName]
    set input [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]
    return [sta::find_pin "[$inst getName]/$input"]
}

# Top-down: delay goes in front of the highest cell whose whole subtree is
# short of the target, and in front of single sinks hung on a net whose
# driver also feeds later branches. The fixed trunk is passed through and
# never delayed (clock_trunk.tcl).
proc clock_balance::raise_net {net target step slack} {
    variable sink_arrival
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[$inst isDoNotTouch] && [is_tree_cell $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    raise_net [$output getNet] $target $step $slack
                }
            }
            continue
        }
        if {[$net isDoNotTouch]} continue
        set key [string map {\\ {}} "[$inst getName]/[[$load getMTerm] getName]"]
        if {[dict exists $sink_arrival $key]} {
            set missing [expr {$target - [dict get $sink_arrival $key]}]
            set pin [sta::find_pin $key]
        } elseif {[is_tree_cell $inst] && [$load getMTerm] ne "NULL"
                  && [[$load getMTerm] getName] in {A CLK}} {
            set below [latest_below $inst]
            if {$below <= 0.0} continue
            set missing [expr {$target - $below}]
            if {$missing <= $slack} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        raise_net [$output getNet] $target $step $slack
                    }
                }
                continue
            }
            set pin [input_pin $inst]
        } else {
            continue
        }
        if {$missing <= $slack} continue
        set buffers [expr {int(floor($missing / $step))}]
        variable hold_limit
        if {[llength $hold_limit]} {
            lassign $hold_limit hold_margin hold_step
            set room [expr {[hold_below $inst $key] - $hold_margin}]
            set buffers [expr {min($buffers, int(floor($room / $hold_step)))}]
        }
        for {set i 0} {$i < $buffers} {incr i} {
            insert_before $pin
        }
    }
}

# Worst hold slack at the data inputs of the registers below a tree cell or
# at one register (memoized per round).
proc clock_balance::hold_below {inst key} {
    variable hold_memo
    if {[dict exists $hold_memo $key]} {
        return [dict get $hold_memo $key]
    }
    set value 1e9
    if {[is_register $inst]} {
        foreach input {D SCD SCE} {
            set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/$input"]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_min]
            if {$slack ne ""} {
                set value [expr {min($value, $slack)}]
            }
        }
    } elseif {[is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set below [$load getInst]
                set below_key [string map {\\ {}} "[$below getName]/[[$load getMTerm] getName]"]
                set value [expr {min($value, [hold_below $below $below_key])}]
            }
        }
    }
    dict set hold_memo $key $value
    return $value
}

# parasitics: "placement" estimates them again each round; "keep" times on
# what is loaded (extracted parasitics on a routed database, where each new
# buffer stands at the pin that it feeds); "global_routing" reads the
# arrivals on the global routes and then inserts on placement estimates,
# because the resizer cannot edit nets under the global routes' estimate
# (EST-0104).
#
# hold: empty, or the hold margin and one buffer's delay at the fast corner,
# so that no register's data input is pushed below that margin.
proc clock_balance::run {lane_lib fraction step slack rounds {parasitics placement} {hold {}}} {
    variable count
    variable latest
    variable sink_arrival
    variable hold_limit $hold
    variable hold_memo
    set lane_insertion [lane_insertion $lane_lib]
    for {set round 0} {$round < $rounds} {incr round} {
        if {$parasitics in {placement global_routing}} {
            estimate_parasitics -$parasitics
        }
        set sink_arrival {}
        set latest {}
        set hold_memo {}
        set arrivals {}
        set lane_arrivals {}
        dict for {driver sinks} [leaves $lane_insertion] {
            foreach sink $sinks {
                lassign $sink pin arrival
                dict set sink_arrival [get_full_name $pin] $arrival
                lappend arrivals $arrival
                set iterm [sta::sta_to_db_pin $pin]
                if {[[[$iterm getInst] getMaster] getName] eq "vattern_lane" && [[$iterm getNet] isDoNotTouch]} {
                    lappend lane_arrivals $arrival
                }
            }
        }
        # The target is set once, so that raised branches do not lift it.
        # With the trunk the lanes cannot be raised, so their registers' mean
        # arrival is the target.
        if {$round == 0} {
            set target [percentile $arrivals $fraction]
            if {[llength $lane_arrivals]} {
                set target [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals]}]
            }
        }
        set before $count
        if {$parasitics eq "global_routing"} {
            estimate_parasitics -placement
        }
        raise_net [[ord::get_db_block] findNet clk] $target $step $slack
        utl::info FLW 931 [format "Clock balance round %d: target %.3f ns, sinks %.3f to %.3f ns, %d buffers added." \
            $round $target [percentile $arrivals 0.0] [percentile $arrivals 1.0] [expr {$count - $before}]]
        if {$count == $before} break
    }
}

# USEFUL SKEW AT SETUP ENDPOINTS
# A register whose data input misses setup gets its clock later, by buffers
# in front of its clock pin, as far as the paths that it starts and the hold
# check at its data input allow: the delay added is at most the setup slack
# of its outputs and the hold slack of its data input, each less its margin.
# Slacks are read at all corners loaded (setup at the slow one in practice).
proc clock_balance::skew_endpoints {step setup_margin hold_margin} {
    variable count
    set before $count
    set skewed 0
    foreach pin [get_pins -hierarchical */D] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {![is_register $inst]} continue
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup >= $setup_margin} continue
        set name [$inst getName]
        set clock_pin [sta::find_pin "$name/CLK"]
        # An unconstrained pin reads as no slack: nothing limits it.
        set outputs [get_property [sta::find_pin "$name/Q"] slack_max]
        if {$outputs eq ""} {
            set outputs 1e9
        }
        set hold 1e9
        foreach input {D SCD SCE} {
            set input_pin [sta::find_pin "$name/$input"]
            if {$input_pin eq ""} continue
            set value [get_property $input_pin slack_min]
            if {$value ne ""} {
                set hold [expr {min($hold, $value)}]
            }
        }
        set wanted [expr {$setup_margin - $setup}]
        set allowed [expr {min($outputs - $setup_margin, $hold - $hold_margin)}]
        set delay [expr {min($wanted, $allowed)}]
        set buffers [expr {int(floor($delay / $step))}]
        if {$buffers < 1} continue
        for {set i 0} {$i < $buffers} {incr i} {
            insert_before $clock_pin
        }
        incr skewed
    }
    utl::info FLW 932 "Useful skew: $skewed registers clocked later, [expr {$count - $before}] buffers added."
}

# FAR CLOCK SINKS
# On the top of run top-route-4 a level-4 clock buffer stood in the north
# band 1.2 mm from the seven registers that it drove, and their clock pins
# saw 405 ps of slew at the typical corner (limit 150 ps). Registers farther
# than the given distance from their clock driver get a buffer of their own
# net at their centroid. (The resizer's repair_clock_nets rebuffered the
# whole tree and broke its balance by 0.6 ns in a trial of that run.)
proc clock_balance::buffer_far_sinks {distance} {
    variable far_count
    if {![info exists far_count]} {
        set far_count 0
    }
    set far_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} continue
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![is_tree_cell [$driver getInst]]} continue
        lassign [[$driver getInst] getLocation] dx dy
        lassign [$inst getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > [ord::microns_to_dbu $distance]} {
            dict lappend far_nets [$net getName] $clock
        }
    }
    set added 0
    dict for {name clocks} $far_nets {
        set x 0
        set y 0
        set pins {}
        foreach clock $clocks {
            lassign [[$clock getInst] getLocation] px py
            incr x $px
            incr y $py
            lappend pins [sta::find_pin "[[$clock getInst] getName]/CLK"]
        }
        set count [llength $clocks]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
            -buffer_name clkfar_$far_count -net_name clkfar_${far_count}_net
        incr far_count
        incr added
    }
    utl::info FLW 944 "$added clock buffers put beside registers far from their clock driver."
}
