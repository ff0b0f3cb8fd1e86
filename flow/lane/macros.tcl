set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set band 50.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc find_sram {block master pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 901 "No $master instance matches $pattern."
}

set taps_a [find_sram $block $sram_master *taps_a*]
set taps_b [find_sram $block $sram_master *taps_b*]
set coef [find_sram $block $sram_master *coef*]

set width [expr {[[$taps_a getMaster] getWidth] / double($dbu)}]
set height [expr {[[$taps_a getMaster] getHeight] / double($dbu)}]

# SRAM PLACEMENT
# Taps A faces south into the logic band. Taps B and the coefficient SRAM are
# mirrored to face north, with the coefficient SRAM's registers in the band
# between them.
set x [expr {round(([$die xMax] / double($dbu) - $width) / 2 / 0.48) * 0.48}]

place_macro -macro_name [$coef getName] -location [list $x $core_bottom] -orientation MX
place_macro -macro_name [$taps_b getName] \
    -location [list $x [expr {$core_bottom + $height + $band}]] -orientation MX
place_macro -macro_name [$taps_a getName] \
    -location [list $x [expr {$core_top - $height}]] -orientation R0

# KEEP-OUTS
# The side halos reach the core edge, so no narrow rows are left beside the SRAMs.
foreach inst [list $taps_a $taps_b $coef] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
