# SCAN ENABLE TREE
# scan_en reaches every scan flop, clock gate and lane of the top. Its loads
# are split by place into groups of at most eight, the kit's fanout limit,
# each driven by a buffer at its centre, and those buffers are grouped once
# more the same way. The nets of both levels are kept from the resizer. The net from the
# port to the second level (about 35 loads) spans the die and needs
# repeaters, so it is left to the flow's repair.
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set root [$port getNet]
$root setDoNotTouch 0
set tree_cells {}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Recursive bisection along the wider side until a group holds eight pins.
proc split_groups {pins} {
    if {[llength $pins] <= 8} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex [pin_center $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_center $pin] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [pin_center $a] $axis] - [lindex [pin_center $b] $axis]}
    }} $axis] $pins]
    # Halves in multiples of eight keep the groups full.
    set count [llength $sorted]
    set half [expr {((($count + 1) / 2 + 7) / 8) * 8}]
    if {$half >= $count} {
        set half [expr {$count / 2}]
    }
    return [concat [split_groups [lrange $sorted 0 $half-1]] [split_groups [lrange $sorted $half end]]]
}

set loads {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set leaf_count [llength $loads]

# The buffers are made in the database directly. insert_buffer stopped on
# the placement's parasitic estimate (EST-0104).
proc add_buffer {master name parent group x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set level 0
set buffers 0
while {[llength $loads] > 8 && $level < 2} {
    set master [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set inputs {}
    foreach group [split_groups $loads] {
        set x 0
        set y 0
        foreach iterm $group {
            lassign [pin_center $iterm] px py
            incr x $px
            incr y $py
        }
        set count [llength $group]
        set buffer [add_buffer $master scan_enable_${level}_$buffers $root $group [expr {$x / $count}] [expr {$y / $count}]]
        lappend tree_cells $buffer
        lappend inputs [$buffer findITerm A]
        incr buffers
    }
    set loads $inputs
    incr level
}

# The nets are held, not the buffers, so that the repair can still buffer
# the port's net ahead of them.
foreach buffer $tree_cells {
    [[$buffer findITerm X] getNet] setDoNotTouch 1
}
$root setDoNotTouch 0
utl::info FLW 932 "scan_en tree: $leaf_count loads, $buffers buffers on $level levels, [llength $loads] left to the repair."
