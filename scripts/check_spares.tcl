# Spares of one level on its final layout: each spare of the placed database
# kept with its master, place, orientation and tie nets, and every logic cell
# (tie cells aside) within SPARE_REACH_LIMIT um (Manhattan, centre to group centre) of a group.
# SPARE_BREAK=move shifts one spare by a site in memory, to see the check fail.
set failures 0
proc miss {text} {
    global failures
    incr failures
    puts "MISS: $text"
}

foreach name {SPARE_PLACED SPARE_FINAL SPARE_REACH_LIMIT} {
    if {![info exists ::env($name)]} {
        puts "check_spares: $name is not set"
        exit 1
    }
}
foreach path [list $::env(SPARE_PLACED) $::env(SPARE_FINAL)] {
    if {![file exists $path]} {
        puts "check_spares: $path does not exist"
        exit 1
    }
}

# PLACED SPARES
proc spare_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $pins]
}

set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(SPARE_PLACED)
set placed [dict create]
foreach inst [[[$placed_db getChip] getBlock] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set placed [$inst getName] [spare_state $inst]
    }
}
if {[dict size $placed] == 0} {
    puts "check_spares: no spare in $::env(SPARE_PLACED)"
    exit 1
}

# FINAL SPARES
read_db $::env(SPARE_FINAL)
set block [ord::get_db_block]
if {[info exists ::env(SPARE_BREAK)] && $::env(SPARE_BREAK) eq "move"} {
    set victim [$block findInst [lindex [dict keys $placed] 0]]
    lassign [$victim getLocation] x y
    $victim setPlacementStatus PLACED
    $victim setLocation [expr {$x + 480}] $y
}
set final [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set final [$inst getName] [spare_state $inst]
    }
}
set kept 0
dict for {name state} $placed {
    if {[dict exists $final $name] && [dict get $final $name] eq $state} {
        incr kept
    }
    if {![dict exists $final $name]} {
        miss "$name is gone"
    } elseif {[dict get $final $name] ne $state} {
        miss "$name changed from {$state} to {[dict get $final $name]}"
    }
}
dict for {name state} $final {
    if {![dict exists $placed $name]} {
        miss "$name is new in the final layout"
    }
}

# Each tie net joins its group's tie cell to spare inputs of the same group.
foreach net [$block getNets] {
    if {![regexp {^(spare_\d+)_(lo\d|hi)$} [$net getName] -> group]} continue
    foreach iterm [$net getITerms] {
        if {![string match ${group}_* [[$iterm getInst] getName]]} {
            miss "[$net getName] reaches [[$iterm getInst] getName]"
        }
    }
}

# GROUP CENTRES
set boxes [dict create]
dict for {name state} $final {
    regexp {^(spare_\d+)_} $name -> group
    set box [[$block findInst $name] getBBox]
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set centres {}
dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# REACH
set limit [ord::microns_to_dbu $::env(SPARE_REACH_LIMIT)]
set cells 0
set far 0
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    if {[string match sg13g2_tie* [$master getName]]} continue
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
    if {$nearest > $limit} {
        incr far
        if {$far <= 10} {
            miss "[$inst getName] is [format %.1f [ord::dbu_to_microns $nearest]] um from the nearest spare group"
        }
    }
}
if {$far > 10} {
    miss "[expr {$far - 10}] more cells beyond $::env(SPARE_REACH_LIMIT) um"
}
if {$cells == 0} {
    miss "no logic cell found"
}

puts [format "check_spares: %d groups, %d spares kept of %d placed, %d logic cells, farthest %.1f um (%s), limit %s um" \
    [dict size $boxes] $kept [dict size $placed] $cells \
    [ord::dbu_to_microns $farthest] $farthest_name $::env(SPARE_REACH_LIMIT)]
if {$failures} {
    puts "CHECK SPARES FAIL: $failures misses"
    exit 1
}
puts "CHECK SPARES PASS"
