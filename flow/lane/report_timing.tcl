set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

# BOTH CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/${sram}_fast_1p32V_m55C.lib
read_db $::env(LANE_DB)

set ::clock_tree_built 1
source $::env(LANE_SDC)
source [file join [file dirname [info script]] .. common extract_corners.tcl]

# The stage decides the parasitics: placement up to the tree, the global
# route's guides after it, and extraction once the nets are routed.
set stage [file rootname [file tail $::env(LANE_DB)]]
if {[string match {[34]_*} $stage]} {
    estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} else {
    extract_every_corner $platform/rcx_patterns.rules [file rootname $::env(LANE_DB)]_extracted.spef
}

# SUMMARY
foreach corner {slow fast} {
    puts [format "%-5s setup %7.3f tns %8.3f  hold %7.3f tns %8.3f" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# CLOCK
report_clock_latency -clocks clk -scenes slow -digits 3
report_clock_latency -clocks clk -scenes fast -digits 3
set srams [get_cells -hierarchical -filter "ref_name == $sram" *]
foreach corner {slow fast} {
    foreach pin [get_pins -of_objects $srams -filter "name == A_CLK"] {
        report_checks -scenes $corner -path_delay max -from $pin -format end -digits 3
    }
}

# WORST PATHS
report_checks -scenes slow -path_delay max -path_group clk -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -scenes fast -path_delay min -path_group clk -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3
report_checks -scenes slow -path_delay max -path_group clk -group_path_count 30 -endpoint_path_count 1 -format end -digits 3
