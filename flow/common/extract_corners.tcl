# EXTRACTION FOR EVERY CORNER
# extract_parasitics annotates one timing corner only, so that with the slow
# and fast corners loaded the other one was timed without wire parasitics
# (the top's clock arrived 0.74 ns early at the slow corner, run
# top-route-3). The parasitics are extracted once, written, and read back for
# each corner with that corner's capacitance scale (corner_rc.tcl), which a
# SPEF carries as its C_UNIT.
source [file join [file dirname [info script]] corner_rc.tcl]

# The platform's setRC.tcl gives every cut a tenth of the technology LEF's
# resistance, and sign-off extracts with the LEF's own figures.
proc restore_cut_resistance {} {
    set tech [ord::get_db_tech]
    set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
    set layer ""
    set cut 0
    set restored 0
    foreach line [split [read $file] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            incr restored
        }
    }
    close $file
    if {$restored < 7} {
        error "extract_corners.tcl: $restored cut resistances in the technology LEF, 7 expected"
    }
}

# A corner's copy of a SPEF carries that corner's capacitance scale as its
# C_UNIT.
proc corner_spef {spef corner} {
    set scale 1
    if {[dict exists $::corner_rc_scale $corner]} {
        set scale [dict get $::corner_rc_scale $corner]
    }
    set copy [file rootname $spef]_$corner.spef
    set input [open $spef]
    set output [open $copy w]
    set replaced 0
    while {[gets $input line] >= 0} {
        if {!$replaced && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
            set replaced 1
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$replaced} {
        error "extract_corners.tcl: no C_UNIT line in $spef"
    }
    return $copy
}

proc read_every_corner {spef} {
    foreach corner [sta::scenes] {
        read_spef -corner $corner [corner_spef $spef $corner]
    }
}

proc extract_every_corner {rules spef} {
    restore_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_every_corner $spef
}
