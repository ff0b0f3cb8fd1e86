# SCAN FLOPS
scan_replace

# The enables are joined to scan_en now. SCD stays open until the chains are
# stitched by location after global placement.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect $enable
    }
    incr flops
}

# CHECK
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && [$inst findITerm SCD] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} {
        incr plain
        puts "Not replaced: [$inst getName] ([$master getName])"
    }
}
puts "Scan replacement: $flops scan flops, $plain flops left without scan"
if {$plain > 0} {
    utl::error FLW 910 "$plain flops have no scan twin."
}
