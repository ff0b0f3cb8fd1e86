# Outline, macros, cells, decaps and spare groups of one database, in
# microns, for scripts/spare_picture.py.
read_db $::env(SHAPES_DB)
set block [ord::get_db_block]
set out [open $::env(SHAPES_OUT) w]
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group [microns [$inst getBBox]]
    } elseif {[$master isBlock]} {
        puts $out "macro [microns [$inst getBBox]]"
    } elseif {[string match sg13g2_decap* $name]} {
        puts $out "decap [microns [$inst getBBox]]"
    } elseif {[$master getType] eq "CORE" && ![string match sg13g2_fill* $name]} {
        puts $out "cell [microns [$inst getBBox]]"
    }
}
dict for {group boxes} $groups {
    puts $out "spare [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]"
}
close $out
