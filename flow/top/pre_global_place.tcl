# STATIC SCAN ENABLE
# Timing-driven placement rebuffers every net on the fly, and on scan_en
# (2,194 loads across the die) it stopped with RSZ-2008. The net is held
# static in the functional mode and slow in shift, so the resizer is kept off
# it, and after global placement it gets a tree of its own
# (scan_enable_tree.tcl).
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 930 "scan_en has no net."
}
$scan_enable setDoNotTouch 1
utl::info FLW 931 "scan_en kept from the resizer: [llength [$scan_enable getITerms]] loads."

# The flow's constraints leave scan_en free so that the later repairs see the
# shift paths. Unbuffered, those read 18 ns late here and took the placer's
# timing weights, so placement is timed in the functional mode.
set_case_analysis 0 [get_ports scan_en]
