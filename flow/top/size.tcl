set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]

# Every flop becomes a scan flop before placement, so the core is sized for
# the scan netlist.
scan_replace

# AREAS
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq "vattern_lane"} {
        set lane_width [ord::dbu_to_microns [$master getWidth]]
        set lane_height [ord::dbu_to_microns [$master getHeight]]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The lanes sit on the south edge of the core. The west strip, the north band
# above the lanes and the east region take the top's own logic. The north band
# and the east region are solved together for a 3:1 die at the starting
# utilization.
set utilization 0.54
set aspect 3.0
set margin_x 20.16
set margin_y 18.90
# The west strip holds two capture flops a row, which its 156 vertical runs
# to the first lane's pins also need. The lane channels carry only straight
# hops, so 30 um serve, and the width saved goes to the east pin channels.
set west_strip 40.0
set channel 30.0
set min_north_band 40.0
set lane_row [expr {4 * $lane_width + 3 * $channel}]
set needed [expr {($cell_area + $sram_area) / $utilization}]

proc free_area {north lane_height lane_row west_strip margin_x margin_y aspect} {
    set east [expr {$aspect * ($lane_height + $north + 2 * $margin_y) - 2 * $margin_x - $west_strip - $lane_row}]
    return [expr {($west_strip + $east) * ($lane_height + $north) + $lane_row * $north}]
}

set low 0.0
set high 2000.0
for {set step 0} {$step < 60} {incr step} {
    set north [expr {($low + $high) / 2}]
    if {[free_area $north $lane_height $lane_row $west_strip $margin_x $margin_y $aspect] < $needed} {
        set low $north
    } else {
        set high $north
    }
}
# When even the minimum north band leaves more free area than the utilization
# needs, the band stays at its minimum and the die comes out shorter than
# 3:1. The utilization is kept, because a wider die would only be empty.
set solved_north $high
set north [expr {max($high, $min_north_band)}]

# Core edges stay on the row height and the site width, so the lanes and SRAMs
# placed at the core origin keep the cells' track grid.
set core_height [expr {ceil(($lane_height + $north) / 3.78) * 3.78}]
set north [expr {$core_height - $lane_height}]
set east [expr {($needed - $lane_row * $north) / $core_height - $west_strip}]
set core_width [expr {ceil(($west_strip + $lane_row + $east) / 0.48) * 0.48}]
set die_height [expr {$core_height + 2 * $margin_y}]

# The die stays within the specification's outline goal. The registered read
# select of the readout took the solved die to 5,851,967 um2 (run
# top-route-5), so the east region gives up what lies over the goal and the
# starting utilization rises by as much.
set max_die_area 5850000.0
if {($core_width + 2 * $margin_x) * $die_height > $max_die_area} {
    set core_width [expr {floor(($max_die_area / $die_height - 2 * $margin_x) / 0.48) * 0.48}]
}
set east [expr {$core_width - $west_strip - $lane_row}]
set die_width [expr {$core_width + 2 * $margin_x}]
set free [expr {$core_width * $core_height - 4 * $lane_width * $lane_height - 3 * $channel * $lane_height}]

# REPORT
set out [open $::env(FLOORPLAN_MK) w]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
close $out

puts [format "Top cells %.0f um2, latency SRAMs %.0f um2, lane %.2f x %.2f um" \
    $cell_area $sram_area $lane_width $lane_height]
puts [format "Die %.2f x %.2f um (%.2f:1), north band %.1f um, east region %.1f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $north $east]
puts [format "Utilization %.1f%% of %.0f um2" \
    [expr {100.0 * ($cell_area + $sram_area) / $free}] $free]
if {$solved_north < $min_north_band} {
    set strip_height [expr {$lane_height + $min_north_band + 2 * $margin_y}]
    set strip_width [expr {$aspect * $strip_height}]
    set strip_free [expr {($strip_width - 2 * $margin_x) * ($strip_height - 2 * $margin_y) - 4 * $lane_width * $lane_height - 3 * $channel * $lane_height}]
    puts [format "A 3:1 die of %.2f x %.2f um would reach only %.1f%% utilization" \
        $strip_width $strip_height [expr {100.0 * ($cell_area + $sram_area) / $strip_free}]]
}
