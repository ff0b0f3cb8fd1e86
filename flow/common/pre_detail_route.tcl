source [file join [file dirname [info script]] decaps.tcl]
decaps::place
