# LISTED ANTENNA DIODES
# The kit's antenna deck, and the router's own check, pass a gate as soon as
# any diffusion joins its net, even where that diffusion (a driver or a diode)
# joins only through a metal above the one being judged. The stricter deck of
# the sign-off tool's closing notes (scripts/antenna_strict.sh) counts it only
# where it joins below, and on runs lane-route-4 and top-route-7 it found SRAM
# input gates over the 220 that it lets stand: 242.9 in the lane's u_taps_b,
# 241.0 in the top's latency bank 0. Their pins' nets reach the SRAM on Metal2
# to Metal5 and meet their driver only above. A diode placed beside each
# listed SRAM pin, after routing, joins the net at the pin; on copies of those
# runs this left no gate shape over 220 (run antenna-eco-1).
#
# Each line of the list names an instance and a pin; '#' starts a comment.
# The diode stands 5 um outside the macro edge that holds the pin (9 um
# below a bottom edge), and the legalizer moves it to the nearest free site.
proc place_listed_diodes {list_file prefix} {
    set block [ord::get_db_block]
    set nets {}
    set count 0
    set file [open $list_file]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\S+)\s+(\S+)$} $line -> inst_name pin_name]} {
            error "antenna list $list_file: unreadable line '$line'"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "antenna list $list_file: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "antenna list $list_file: no pin $pin_name on $inst_name"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "antenna list $list_file: $inst_name/$pin_name is not connected"
        }
        place_diode $iterm ${prefix}_$count
        dict set nets [$net getName] $net
        incr count
    }
    close $file
    if {$count == 0} {
        error "antenna list $list_file: no pin listed"
    }
    return $nets
}

# One diode beside one pin, on its net. Beside a block (an SRAM or a lane)
# it stands outside the edge that holds the pin; beside a standard cell it
# stands on the pin, and the legalizer moves it to the nearest free site.
proc place_diode {iterm name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set x [$pin xMin]
    set y [$pin yMin]
    if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        if {abs([$pin yMax] - [$macro yMax]) < $dbu} {
            set y [expr {[$macro yMax] + 5 * $dbu}]
        } elseif {abs([$pin yMin] - [$macro yMin]) < $dbu} {
            set y [expr {[$macro yMin] - 9 * $dbu}]
        } elseif {abs([$pin xMax] - [$macro xMax]) < $dbu} {
            set x [expr {[$macro xMax] + 5 * $dbu}]
        } else {
            set x [expr {[$macro xMin] - 7 * $dbu}]
        }
    } else {
        set y [[$inst getBBox] yMin]
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    utl::info FLW 950 "Antenna diode $name beside [$inst getName]/[[$iterm getMTerm] getName] on net [$net getName]."
    return $diode
}

# The pins that the router's antenna check (check_antennas -report_file)
# names under a rule that it finds violated. A report that names a
# violation without a pin is an error.
proc antenna_report_pins {report_file} {
    set block [ord::get_db_block]
    set file [open $report_file]
    set pins {}
    set pin ""
    set violations 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*Net:\s} $line]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match "*(VIOLATED)*" $line]} {
            incr violations
            if {$pin eq ""} {
                close $file
                error "antenna report $report_file: a violation without a pin"
            }
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    close $file
    set iterms {}
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "antenna report $report_file: no instance for $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "antenna report $report_file: no connected pin $pin"
        }
        lappend iterms $iterm
    }
    return $iterms
}
