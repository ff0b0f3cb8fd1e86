# Every SRAM address, data and control pin is driven, through combinational
# cells only, by flops whose asynchronous reset is tied off, so that no reset
# can move an SRAM pin between clock edges.
set failures 0
set checked 0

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
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [regexp {^A_(ADDR|DIN|MEN|WEN|REN)} $pin]} {
            trace $iterm 0 "[$inst getName]/$pin"
        }
    }
}

if {$macros == 0} {
    puts "MISS: no SRAM found in $::env(CHECK_DB)"
    incr failures
}
if {$checked == 0} {
    puts "MISS: no driving flop found"
    incr failures
}
puts "check_sram_pins: $macros SRAMs, $checked driving flop pins, $failures misses"
if {$failures > 0} {
    exit 1
}
