read_db $::env(SCAN_SIM_DB)
set block [ord::get_db_block]
set out $::env(SCAN_SIM_DIR)
set problems 0

proc problem {message} {
    puts "Scan trace: $message"
    incr ::problems
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Every scan stop that a net reaches through buffers and inverters, each as
# {kind object inversions}: a flop's SCD, a macro's scan_in bit or a scan_out port.
proc next_stops {net inversions} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
            lappend stops [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend stops [list flop $inst $inversions]
        } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]} {
            lappend stops [list macro $iterm $inversions]
        } elseif {[is_repeater $inst]} {
            set output [output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
                lappend stops {*}[next_stops [$output getNet] [expr {$inversions ^ $flip}]]
            }
        }
    }
    return $stops
}

proc bit_of {name} {
    regexp {\[(\d+)\]$} $name -> bit
    return $bit
}

# MACRO CHAINS
# A hardened lane is crossed with the chain lengths traced in its own run.
array set macro_length {}
set macro_srams {}
if {[info exists ::env(SCAN_SIM_MACRO_CHAINS)]} {
    set file [open $::env(SCAN_SIM_MACRO_CHAINS)]
    foreach line [split [read $file] \n] {
        switch -- [lindex $line 0] {
            chain { set macro_length([lindex $line 1]) [lindex $line 2] }
            sram { lappend macro_srams [lindex $line 1] }
        }
    }
    close $file
}

# TRACE
set scan_ins {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        lappend scan_ins [bit_of [$bterm getName]]
    }
}
set chain_count [llength $scan_ins]
if {$chain_count == 0} {
    problem "no scan_in port"
}

set traced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length 0
    set inversions 0
    set chain_flops($chain) {}
    set macros 0
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end ""
    while {$end eq ""} {
        if {$net eq "NULL"} {
            set end "an open net"
            break
        }
        set stops [next_stops $net $inversions]
        if {[llength $stops] != 1} {
            set end "[llength $stops] scan loads on net [$net getName]"
            break
        }
        lassign [lindex $stops 0] kind object inversions
        switch $kind {
            port {
                set end [$object getName]
            }
            flop {
                if {[dict exists $traced [$object getName]]} {
                    set end "a loop at [$object getName]"
                    break
                }
                dict set traced [$object getName] $chain
                lappend chain_flops($chain) $object
                incr length
                set net [[$object findITerm Q] getNet]
            }
            macro {
                set inst [$object getInst]
                set bit [bit_of [[$object getMTerm] getName]]
                if {$bit != $chain || ![info exists macro_length($bit)]} {
                    set end "[$inst getName] scan_in\[$bit\] without a traced length"
                    break
                }
                if {[dict exists $traced "[$inst getName]/$bit"]} {
                    set end "a loop at [$inst getName]"
                    break
                }
                dict set traced "[$inst getName]/$bit" $chain
                incr length $macro_length($bit)
                incr macros
                set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            }
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        problem "chain $chain ends at $end after $length cycles"
        continue
    }
    set chain_length($chain) $length
    set chain_inversions($chain) [expr {$inversions & 1}]
    puts [format "Scan chain %d: %d cycles, %d flops, %d macro crossings, %s" \
        $chain $length [llength $chain_flops($chain)] $macros [expr {$inversions ? "inverting" : "not inverting"}]]
}

# COVERAGE
set missing 0
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        set enable [[$inst findITerm SCE] getNet]
        if {[dict exists $traced [$inst getName]] || $enable eq "NULL" || ![string match spare_*_lo* [$enable getName]]} {
            problem "spare flop [$inst getName] is chained or its scan enable is not tied"
        }
        incr spares
        continue
    }
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $traced [$inst getName]]} {
        if {[incr missing] <= 10} {
            puts "Scan trace: [$inst getName] is on no chain"
        }
    }
}
if {$missing > 0} {
    problem "$missing scan flops are on no chain"
}
puts "Scan trace: $spares spare flops, none on a chain"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach bit [array names macro_length] {
        if {[$inst findITerm "scan_in\[$bit\]"] ne "NULL" && ![dict exists $traced "[$inst getName]/$bit"]} {
            problem "[$inst getName] chain $bit is not crossed"
        }
    }
}

if {$problems > 0} {
    exit 1
}

# BROKEN COPY
# Only the netlist copy is changed: the database is never written back.
if {[info exists ::env(SCAN_SIM_BREAK)] && $::env(SCAN_SIM_BREAK) ne ""} {
    set first [lindex $chain_flops(0) [expr {[llength $chain_flops(0)] / 2}]]
    set second [lindex $chain_flops(1) [expr {[llength $chain_flops(1)] / 3}]]
    set first_net [[$first findITerm SCD] getNet]
    set second_net [[$second findITerm SCD] getNet]
    [$first findITerm SCD] disconnect
    [$second findITerm SCD] disconnect
    [$first findITerm SCD] connect $second_net
    [$second findITerm SCD] connect $first_net
    puts "Scan inputs of [$first getName] (chain 0) and [$second getName] (chain 1) swapped in the netlist copy"
}

# NETLIST
write_verilog $out/netlist.v

# CHAIN LIST
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} {
        lappend srams [string map {\\ {}} [$inst getName]]
    } elseif {$master eq "vattern_lane"} {
        foreach sram $macro_srams {
            lappend srams "[$inst getName] $sram"
        }
    }
}

set file [open $out/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $file "chain $chain $chain_length($chain) $chain_inversions($chain)"
}
foreach sram $srams {
    puts $file "sram $sram"
}
close $file

# TESTBENCH PARAMETERS
# Lengths go in 16-bit fields, chain 0 in the lowest.
set longest 0
set lengths {}
set inverting {}
for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
    set longest [expr {max($longest, $chain_length($chain))}]
    lappend lengths "16'd$chain_length($chain)"
    append inverting $chain_inversions($chain)
}
set file [open $out/scan_chains.vh w]
puts $file "localparam integer CHAINS = $chain_count;"
puts $file "localparam integer LONGEST = $longest;"
puts $file "localparam \[CHAINS*16-1:0\] LENGTHS = {[join $lengths {, }]};"
puts $file "localparam \[CHAINS-1:0\] INVERTING = $chain_count'b$inverting;"
puts $file "localparam integer SRAMS = [llength $srams];"
close $file

# TESTBENCH DUT
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regsub {\[\d+\]$} $name {} base
    dict incr widths $base
    dict set directions $base [$bterm getIoType]
}
set connections {}
foreach base [lsort [dict keys $widths]] {
    set width [dict get $widths $base]
    if {$base in {clk pclk scan_in scan_out}} {
        set value $base
    } elseif {$base in {rst_n presetn scan_en test_mode}} {
        set value "1'b1"
    } elseif {[dict get $directions $base] eq "INPUT"} {
        set value [expr {$width == 1 ? "1'b0" : "{$width{1'b0}}"}]
    } else {
        set value ""
    }
    lappend connections "    .$base\($value\)"
}
set file [open $out/scan_dut.vh w]
puts $file "[$block getName] dut (\n[join $connections ",\n"]\n);\n"
set pins {}
foreach sram $srams {
    set path dut
    foreach name $sram {
        append path ".\\$name "
    }
    lappend pins "    $path.A_MEN"
}
puts $file "wire \[SRAMS-1:0\] sram_enable = {\n[join $pins ",\n"]\n};"
close $file

puts "Scan trace: $chain_count chains, [dict size $traced] stops, [llength $srams] SRAMs"
