set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set site_width 0.48

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# LANES
# The four lanes stand on the south edge of the core in a row from west to
# east. Every lane has the same orientation, so the east pins of one lane face
# the west pins of the next at the same height.
set west_strip 40.0
set channel 30.0
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vattern_lane"} {
        lappend lanes [$inst getName]
    }
}
set lanes [lsort $lanes]

set lane_x [snap [expr {$core_x + $west_strip}] $site_width]
foreach name $lanes {
    set master [[$block findInst $name] getMaster]
    set lane_width [ord::dbu_to_microns [$master getWidth]]
    set lane_height [ord::dbu_to_microns [$master getHeight]]
    place_macro -macro_name $name -location [list $lane_x $core_y] -orientation R0 -exact
    set lane_right [expr {$lane_x + $lane_width}]
    set lane_x [snap [expr {$lane_right + $channel}] $site_width]
}

# Channels stay free of logic. The lane-to-lane hops are single straight
# wires, and cells there would only take their tracks. The blockages are soft,
# because the tie cells that hold the unused west inputs of lanes 1 to 3 must
# be legalized next to those pins.
for {set index 0} {$index < [llength $lanes] - 1} {incr index} {
    set left [[$block findInst [lindex $lanes $index]] getBBox]
    set right [[$block findInst [lindex $lanes [expr {$index + 1}]]] getBBox]
    set channel_blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    $channel_blockage setSoft
}

# LATENCY SRAMS
# The three buffers stand side by side at the south end of the east region,
# turned R90 so that their pins face east, away from u_lane3. Bit i of every
# bank then sits at one height, and its read registers, frame buffers and
# ro_data[i] line up on one horizontal track to the east edge. Only the write
# data, the header, the coefficient nets of u_lane3 and control then run north
# to south. The first SRAM keeps only the two row halos from u_lane3, so that
# the whole free width goes to the three pin channels.
set east_x [ord::dbu_to_microns [[[$block findInst [lindex $lanes end]] getBBox] xMax]]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort $srams]

set sram_width [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getMaster] getHeight]]
# The first pin channel holds one scan flop a row, enough for the first
# bank's read registers and frame buffer. The other two share the rest, which
# gives them two flops a row for a bank each, with the last frame buffer and
# ro_data in the east channel.
set lane_gap 4.0
set first_channel 27.84
set free [expr {$core_right - $east_x - $lane_gap - [llength $srams] * $sram_width}]
set wide_channel [expr {($free - $first_channel) / ([llength $srams] - 1)}]
set pin_channels [list $first_channel]
for {set index 1} {$index < [llength $srams]} {incr index} {
    lappend pin_channels $wide_channel
}
set sram_x [expr {ceil(($east_x + $lane_gap) / $site_width - 1e-6) * $site_width}]
foreach name $srams pin_channel $pin_channels {
    # place_macro checks a turned macro against the core with its unturned
    # outline, so the SRAMs are placed through the database.
    set inst [$block findInst $name]
    $inst setOrient R90
    $inst setLocation [ord::microns_to_dbu $sram_x] [ord::microns_to_dbu $core_y]
    $inst setPlacementStatus LOCKED
    set sram_x [snap [expr {$sram_x + $sram_width + $pin_channel}] $site_width]
}

# SRAM TIE-OFFS
# The flow gives every tied SRAM pin a tie cell of its own, 206 for each SRAM
# in its pin channel. Neighbouring pins tied to the same level share one tie
# cell, eight pins at most to keep the fanout limit, which frees the channel
# rows for the read registers and frame buffers.
set tie_limit 8
set merged 0
foreach name $srams {
    set groups [dict create]
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            set driver [$other getInst]
            set master [[$driver getMaster] getName]
            if {$other ne $iterm && [string match sg13g2_tie* $master]} {
                set box [$iterm getBBox]
                dict lappend groups $master [list [$box yMin] $iterm $driver]
            }
        }
    }
    dict for {master pins} $groups {
        set pins [lsort -integer -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_limit} {
            set kept_net [[lindex $pins $first 1] getNet]
            foreach pin [lrange $pins [expr {$first + 1}] [expr {$first + $tie_limit - 1}]] {
                lassign $pin y iterm driver
                set old_net [$iterm getNet]
                $iterm disconnect
                $iterm connect $kept_net
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
                incr merged
            }
        }
    }
}

puts [format "Lanes at y %.2f, channels %.1f um, gap to u_lane3 %.1f um, SRAM pin channels %s um" \
    $core_y $channel $lane_gap [lmap width $pin_channels {format %.1f $width}]]
puts "Merged $merged SRAM tie cells"
