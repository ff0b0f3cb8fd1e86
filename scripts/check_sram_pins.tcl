# Every SRAM address, data and control pin is driven, through combinational
# cells only, by flops whose asynchronous reset is tied off, so that no reset
# can move an SRAM pin between clock edges. The D input and the clock gate
# enable of each of those pin registers must come, again through
# combinational cells, from such flops too, so that no input of a pin
# register moves between edges at a reset.
set failures 0
set checked 0
set fanin_checked 0
set notes 0
set pin_registers [dict create]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A deliberately reset-driven SRAM pin register, to show that the check catches it
set break_net ""
if {[info exists ::env(CHECK_BREAK)]} {
    foreach candidate [$block getInsts] {
        set pin [$candidate findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set source [[$pin getNet] getFirstOutput]
        if {$source ne "NULL" && ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
            set break_net [$pin getNet]
            break
        }
    }
}

proc is_tied_high {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[$net getSigType] eq "POWER"} {
        return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    return [string match sg13g2_tiehi [[[$driver getInst] getMaster] getName]]
}

proc trace {iterm depth path} {
    global failures checked
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        puts "MISS: $path is not connected"
        incr failures
        return
    }
    # Constants need no flop behind them
    if {[$net getSigType] in {POWER GROUND}} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        # Only the shift enable may come straight from a port
        set ports {}
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        if {$ports ne "scan_en"} {
            puts "MISS: $path comes from port(s) '$ports' without a flop"
            incr failures
        }
        return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return
    }
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && $::break_net ne ""} {
        $reset disconnect
        $reset connect $::break_net
        set ::break_net ""
    }
    if {$reset ne "NULL"} {
        incr checked
        if {![is_tied_high $reset]} {
            puts "MISS: $path is driven by [$inst getName] ($master), whose RESET_B is on [[$reset getNet] getName]"
            incr failures
        }
        dict lappend ::pin_registers $inst $::sram_name
        return
    }
    if {$depth >= 30} {
        puts "MISS: $path has more than 30 cells before a flop ([$inst getName])"
        incr failures
        return
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            trace $input [expr {$depth + 1}] "$path <- [$inst getName]"
        }
    }
}

set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set ::sram_name [$inst getName]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [regexp {^A_(ADDR|DIN|MEN|WEN|REN)} $pin]} {
            trace $iterm 0 "[$inst getName]/$pin"
        }
    }
}

# FAN-IN OF THE PIN REGISTERS
# Only the functional D input is traced. The scan input matters only in
# shift, when every SRAM wrapper holds A_MEN low.
set break_fanin [expr {[info exists ::env(CHECK_BREAK_FANIN)] && $break_net eq ""}]
if {$break_fanin} {
    foreach candidate [$block getInsts] {
        set pin [$candidate findITerm RESET_B]
        if {$pin ne "NULL" && ![is_tied_high $pin]} {
            set break_net [$pin getNet]
            break
        }
    }
}

proc fanin_flop {inst path} {
    global fanin_checked failures
    set reset [$inst findITerm RESET_B]
    if {$::break_fanin && $::break_net ne "" && [is_tied_high $reset]} {
        $reset disconnect
        $reset connect $::break_net
        set ::break_net ""
    }
    incr fanin_checked
    if {![is_tied_high $reset]} {
        if {$::fanin_exempt} {
            puts "NOTE: $path comes from [$inst getName], whose RESET_B is on [[$reset getNet] getName]"
            incr ::notes
        } else {
            puts "MISS: $path comes from [$inst getName], whose RESET_B is on [[$reset getNet] getName]"
            incr failures
        }
    }
}

proc trace_fanin {iterm depth path} {
    global failures
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return
    }
    if {[dict exists $::fanin_seen [$net getName]]} {
        return
    }
    dict set ::fanin_seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set ports {}
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        if {$ports ni {scan_en test_mode}} {
            puts "MISS: $path comes from port(s) '$ports' without a flop"
            incr failures
        }
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
        return
    }
    if {[$master isBlock]} {
        # SRAM outputs change only at clock edges
        if {[string match RM_IHPSG13_* [$master getName]]} {
            return
        }
        if {$::fanin_exempt} {
            puts "NOTE: $path comes from [$inst getName] ([$master getName]), whose reset is not known here"
            incr ::notes
        } else {
            puts "MISS: $path comes from [$inst getName] ([$master getName]), whose reset is not known here"
            incr failures
        }
        return
    }
    if {[$inst findITerm RESET_B] ne "NULL"} {
        fanin_flop $inst $path
        return
    }
    if {$depth >= 40} {
        puts "MISS: $path has more than 40 cells before a flop ([$inst getName])"
        incr failures
        return
    }
    # A clock gate's output moves with its latched enable
    set gate [$inst findITerm GATE]
    if {$gate ne "NULL"} {
        trace_fanin $gate [expr {$depth + 1}] "$path <- [$inst getName]/GATE"
        return
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            trace_fanin $input [expr {$depth + 1}] "$path <- [$inst getName]"
        }
    }
}

# The clock of a pin register passes buffers and clock gates back to the clock
# port. The enable of each clock gate on the way is traced as fan-in.
proc trace_clock {iterm depth path} {
    global failures
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        puts "MISS: $path has no clock"
        incr failures
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set gate [$inst findITerm GATE]
    if {$gate ne "NULL"} {
        trace_fanin $gate 0 "$path <- [$inst getName]/GATE"
        trace_clock [$inst findITerm CLK] [expr {$depth + 1}] "$path <- [$inst getName]"
        return
    }
    if {$depth >= 20} {
        puts "MISS: $path has more than 20 cells on its clock ([$inst getName])"
        incr failures
        return
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            trace_clock $input [expr {$depth + 1}] "$path <- [$inst getName]"
        }
    }
}

set exempt_pattern ""
if {[info exists ::env(CHECK_FANIN_EXEMPT)]} {
    set exempt_pattern $::env(CHECK_FANIN_EXEMPT)
}
dict for {register srams} $pin_registers {
    set ::fanin_seen [dict create]
    set ::fanin_exempt 0
    if {$exempt_pattern ne ""} {
        set ::fanin_exempt 1
        foreach sram $srams {
            if {![string match $exempt_pattern $sram]} {
                set ::fanin_exempt 0
            }
        }
    }
    set data [$register findITerm D]
    if {$data eq "NULL"} {
        puts "MISS: pin register [$register getName] has no D input"
        incr failures
        continue
    }
    trace_fanin $data 0 "[$register getName]/D"
    trace_clock [$register findITerm CLK] 0 "[$register getName]/CLK"
}

if {$macros == 0} {
    puts "MISS: no macro found in $::env(CHECK_DB)"
    incr failures
}
if {$checked == 0} {
    puts "MISS: no driving flop found"
    incr failures
}
if {[dict size $pin_registers] > 0 && $fanin_checked == 0} {
    puts "MISS: no flop found in the fan-in of the pin registers"
    incr failures
}
puts "check_sram_pins: $macros macros, $checked driving flop pins, [dict size $pin_registers] pin registers, $fanin_checked flops reached in their fan-in (counted per register), $notes notes, $failures misses"
if {$failures > 0} {
    exit 1
}
