# CORNER PARASITICS
# Sign-off times the slow corner on the kit's extraction with capacitance 12%
# over nominal and the fast corner 12% under (the C_UNIT of 1.12 and 0.88 pF
# in its parasitics), and gives every cut the technology LEF's resistance.
# The platform's layer and wire figures are set for every corner first, then
# their capacitance is scaled for each corner that is defined. The flow reads
# this file in place of the platform's (LAYER_PARASITICS_FILE).
if {[info exists ::env(PLATFORM_DIR)]} {
    set corner_rc_platform $::env(PLATFORM_DIR)
} else {
    set corner_rc_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set ::corner_rc_scale {slow 1.12 fast 0.88}

source $corner_rc_platform/setRC.tcl

set corner_rc_file [open $corner_rc_platform/setRC.tcl]
set corner_rc_lines [split [read $corner_rc_file] \n]
close $corner_rc_file
set corner_rc_scaled 0
foreach corner_name [sta::scenes] {
    if {![dict exists $::corner_rc_scale $corner_name]} continue
    set scale [dict get $::corner_rc_scale $corner_name]
    foreach line $corner_rc_lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command capacitance]} continue
        regsub {\-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $scale}]" scaled
        eval "$scaled -corner $corner_name"
        incr corner_rc_scaled
    }
}
if {[llength [sta::scenes]] > 1 && $corner_rc_scaled == 0} {
    error "corner_rc.tcl: no corner named slow or fast, or no capacitance in setRC.tcl"
}
