read_db $::env(GRID_DB)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set output [open $::env(GRID_BOXES) w]
puts $output "dbu [$block getDbUnitsPerMicron]"

# SPECIAL WIRES
# Straps, rings and the TopMetal2 plates of the via arrays
set count 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[$sbox getTechLayer] eq $layer} {
                    puts $output "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
                    incr count
                }
                continue
            }
            # Via boxes are relative to the via origin.
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                puts $output "[expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
                incr count
            }
        }
    }
}

# PINS
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $layer} continue
            puts $output "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            incr count
        }
    }
}
close $output
puts "TopMetal2 boxes written: $count"
