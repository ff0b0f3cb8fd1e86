read_db $::env(PICTURE_DB)

# Three and a half microns a pixel keeps a whole lane under 200 kB. Rows and supply nets
# are hidden, so that the placed cells show. PICTURE_CLOCK=1 hides the signal
# and reset nets as well, which leaves the clock trunk and the leaf trees.
set options {
    -display_option {Rows/CoreSite false}
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
}
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Reset false}
}

# PICTURE_SPARES=1 hides the nets and highlights the spare groups.
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false}
    select -type Inst -name spare_* -highlight 0
}
save_image -resolution 3.5 {*}$options $::env(PICTURE_PNG)
