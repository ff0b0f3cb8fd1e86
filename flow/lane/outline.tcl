# CELL AREA
# ABC buffers carry no logic and are not counted.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    # The floorplan step gives every load of a tie cell its own copy.
    set copies 1
    if {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set copies [expr {max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
            }
        }
    }
    set cell_area [expr {$cell_area + $copies * $area}]
    incr cell_count $copies
}

# CORE GRID
# Core edges sit on whole sites (0.48 um) and rows (3.78 um). The top margin is
# wider, because the north pins are placed there on TopMetal1.
set site_width 0.48
set row_height 3.78
set die_width $::env(LANE_WIDTH)
set core_left [expr {6 * $site_width}]
set core_width [expr {floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]
set bottom_margin $row_height
set top_margin [expr {2 * $row_height}]

# HEIGHT
# The height is kept as released, because it sets the top's outline and pins.
set core_height [expr {$::env(LANE_ROWS) * $row_height}]
set die_height [expr {$bottom_margin + $core_height + $top_margin}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_left $bottom_margin \
    [expr {$core_left + $core_width}] [expr {$bottom_margin + $core_height}]]

puts [format "Lane outline: %d cells (%.0f um2), SRAMs %.0f um2, die %s, core %s, utilization %.2f%%" \
    $cell_count $cell_area $sram_area $::env(DIE_AREA) $::env(CORE_AREA) \
    [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
