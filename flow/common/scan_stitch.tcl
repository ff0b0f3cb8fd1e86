set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set column_width [expr {30 * $dbu}]

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The net that the chain starts from, behind any port buffer.
proc chain_source {block port} {
    set net [[$block findBTerm $port] getNet]
    while {1} {
        set loads [$net getITerms]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
        set output [output_iterm [[lindex $loads 0] getInst]]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "${port}_chain"]
        }
        set net [$output getNet]
    }
    return $net
}

# The pin to be driven by the last flop: the input of the port buffer, or the port itself.
proc chain_sink {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set sink $bterm
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set sink [[$driver getInst] findITerm A]
        set net [$sink getNet]
    }
    return $sink
}

proc release {block iterm_or_bterm} {
    set net [$iterm_or_bterm getNet]
    $iterm_or_bterm disconnect
    if {$net eq "NULL"} return
    # A tie cell that drove only this pin goes with it.
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
}

# FLOPS BY HEIGHT
# Chain c takes the c-th of SCAN_CHAINS bands of equal count, counted from the
# south, and runs west to east through it from scan_in[c] to scan_out[c].
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]

    # ORDER WEST TO EAST
    # Columns are crossed up and down in turn to keep the chain wires short.
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set column [expr {$x / $column_width}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $inst $column $height]
    }
    set order {}
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend order [lindex $flop 0]
    }

    # A chain must not end on a synchronizer's first stage.
    set last [lindex $order end]
    if {[string match *sync*stage1* [$last getName]]} {
        set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }

    # STITCH
    set net [chain_source $block "scan_in\[$chain\]"]
    set index 0
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_chain${chain}_$index"]
        }
        set net [$q getNet]
        incr index
    }
    set sink [chain_sink $block "scan_out\[$chain\]"]
    release $block $sink
    $sink connect $net
    puts "Scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
